Integration notes
=================

Pagosa-ACQ is delivered as a hard macro for the return-link demodulator, one instance per polarization. This note lists what the chip must provide and what it can rely on.

Views
-----

``make views`` builds the hand-off set into ``build/views/``: the GDS, the LEF abstract, the final netlist, the SPEF at the slow and fast corners, the SDC of each mode, and Liberty timing models at the slow and fast corners, each written in a session with one corner loaded. The Liberty models come from the routed layout with the functional SDC.

Clocks
------

``clk`` is the 120 MHz core clock. ``s_axil_aclk`` must be ``clk`` divided by two in the chip's clock unit, rising with every other rising edge of ``clk``, and it must reach the macro's pin 0 to 1.0 ns after the ``clk`` edge that it is aligned with, at every corner. The macro's timing closes across that whole window in both directions, and nothing outside it is allowed. There is no synchronizer between the two clocks.

The macro's own clock trees insert 2.57 to 3.13 ns from the ``clk`` pin to the registers at the slow corner (mean 2.83 ns) and 1.07 to 1.34 ns at the fast corner (mean 1.18 ns). ``s_axil_aclk`` reaches its registers 2.92 to 2.98 ns after its pin at the slow corner and 1.19 to 1.24 ns at the fast one. The SRAM clock pins are clocked about 1.4 ns (slow) and 0.6 ns (fast) ahead of the register mean, on purpose, for the read paths. The chip's tree should deliver the macro's clocks early by the mean insertion, so that the registers are balanced with the chip's own. The Liberty models carry these latencies in their port arcs. These figures come from run r07.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the macro. ``rst_n`` must be held low for at least 4 ``clk`` cycles and ``s_axil_aresetn`` for at least 4 ``s_axil_aclk`` cycles, with both clocks running. After ``rst_n`` the channelizer must restart at beat 0 of user 0, since the snapshot stream carries no user number. Neither reset clears the code memories.

Ports and pins
--------------

The snapshot stream pins are on the west edge, the report stream pins on the east edge, the AXI4-Lite pins on the north edge, the clocks and resets on the south edge between the two delay-line memories, and the scan and test pins at the south-west corner. Port budgets at the pins, counted from the mean clock arrival at the macro's registers, are 3.3 ns for ``s_axis_*``, 4.2 ns for ``m_axis_*`` (into 20 fF), 7.5 ns for ``s_axil_*`` against ``s_axil_aclk``, and 5 ns for every port in scan shift at 50 MHz. In functional operation ``scan_en`` and ``test_mode`` must be tied low.

Power
-----

The supply pins are the macro's vertical TopMetal1 straps, VDD and VSS. The chip connects them with TopMetal2, which the macro does not use. The macro's static IR-drop target of 3% per rail is its own budget, measured from its TopMetal1 pins with feed points at the assumed TopMetal2 crossings, one VDD and VSS pair every 100 µm. The chip grid's drop comes on top and is the chip's budget. Signals use Metal1 to Metal5 only.
