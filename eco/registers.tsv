# Spare flops that release 3.2 made into registers: spare, RTL register
spare_g00_dff u_report.stall_q
