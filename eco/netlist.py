#!/usr/bin/env python3
"""Release 3.1's synthesized netlist with the REPORT_STALL cells of release 3.2.

The cells and connections are those that the ECO makes from spares, at the same points
of the logic, so that every other cone compares with release 3.1's as it did there.
"""
import argparse
import re
import sys

OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK'}
INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n', re.M | re.S)


def fail(message):
    sys.exit(f'netlist: {message}')


def parse(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(\s*((?:\\\S+ |[^()\s])*)\s*\)', body)}
        instances[name.strip()] = (cell, pins, match)
    return instances


def index(instances):
    drivers, loads = {}, {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith(('A_DOUT', 'B_DOUT')):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def source(net, instances, drivers):
    """The net behind any buffers."""
    while net in drivers:
        name, _ = drivers[net]
        cell, pins, _ = instances[name]
        if not re.match(r'sg13g2_buf_\d+$', cell):
            break
        net = pins['A']
    return net


def only(found, what):
    if len(found) != 1:
        fail(f'{len(found)} cells are {what}')
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    instances = parse(text)
    drivers, loads = index(instances)

    # Nets of release 3.1 that the change reads
    tvalid = instances['\\u_report.tvalid_q$_DFFE_PN0P_'][1]
    done = instances['\\u_report.done_q$_DFF_PN0_'][1]
    tvalid_net, done_net = tvalid['Q'], done['Q']
    handshake = only([name for name, (cell, pins, _) in instances.items()
                      if cell.startswith('sg13g2_nand2_')
                      and {source(pins['A'], instances, drivers), source(pins['B'], instances, drivers)}
                      == {tvalid_net, 'm_axis_tready'}], 'a nand2 of tvalid_q and m_axis_tready')
    not_accept = instances[handshake][1]['Y']
    status = only([name for name, (cell, pins, _) in instances.items()
                   if cell.startswith('sg13g2_o21ai_')
                   and {source(pins['A1'], instances, drivers), source(pins['A2'], instances, drivers)}
                   == {tvalid_net, done_net}], 'the STATUS[3] term of done_q and tvalid_q')
    select = source(instances[status][1]['B1'], instances, drivers)
    value_cell, value_pins, _ = instances['_64774_']
    value = value_pins['Y']
    if not value_cell.startswith('sg13g2_nand2_') or len(loads.get(value, [])) != 1:
        fail('_64774_ is no nand2 with one load')
    value_load, value_load_pin = loads[value][0]

    # The value's load takes the new read term.
    cell, pins, match = instances[value_load]
    body = match.group(0)
    new_body, count = re.subn(rf'\.{value_load_pin}\(\s*{re.escape(value)}\s*\)', f'.{value_load_pin}(report_stall_read)', body)
    if count != 1:
        fail(f'{value_load}/{value_load_pin} not found')
    text = text[:match.start()] + new_body + text[match.end():]

    cells = f'''  sg13g2_and2_1 spare_g00_and2 (
    .A({tvalid_net}),
    .B({not_accept}),
    .X(report_stall_set)
  );
  sg13g2_or2_1 spare_g00_or2 (
    .A(report_stall_set),
    .B(report_stall),
    .X(report_stall_next)
  );
  sg13g2_dfrbpq_1 spare_g00_dff (
    .CLK({tvalid['CLK']}),
    .D(report_stall_next),
    .Q(report_stall),
    .RESET_B({tvalid['RESET_B']})
  );
  sg13g2_a21oi_1 spare_g41_a21oi (
    .A1(report_stall),
    .A2({select}),
    .B1({value}),
    .Y(report_stall_read_n)
  );
  sg13g2_inv_1 spare_g41_inv_1 (
    .A(report_stall_read_n),
    .Y(report_stall_read)
  );
'''
    wires = ''.join(f'  wire {name};\n' for name in
                    ('report_stall', 'report_stall_set', 'report_stall_next', 'report_stall_read_n', 'report_stall_read'))
    end = text.rindex('endmodule')
    first = INSTANCE.search(text)
    text = text[:first.start()] + wires + text[first.start():end] + cells + text[end:]
    open(args.out, 'w').write(text)
    print(f'netlist: tvalid {tvalid_net}, not accepted {not_accept}, STATUS select {select}, '
          f'bit-4 value {value} into {value_load}/{value_load_pin}')


if __name__ == '__main__':
    main()
