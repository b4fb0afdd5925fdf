First placement: scan enable and spare supplies
===============================================

The first placement of the full design ran the whole flow through detailed
placement and the setup repair that follows it. Timing closed at once, but the
run showed two faults of the flow itself.

Timing
------

With ideal clocks at SS, 30 ps of uncertainty and the 5% and 10% derates, the
repair left one path group short by a fraction of a picosecond::

    worst slack max -0.6
    tns max -3.5
    worst slack min -7.4

The worst path ran from ``u_miss_ctrl.data_beat[1]`` through the write-back
buffer's beat select into the write-back CRC tree, ending at
``u_integrity.wb_state[156]``. Two wire segments of 65 and 85 ps (slews of 200
and 300 ps) sit on it, where the beat select fans out across the block to the
CRC tree. Hold at -7.4 ps is left to the clock tree stage.

Unbuffered scan enable
----------------------

The slew report held 7,865 violations, every one on the ``scan_en`` net::

    u_client_port_3.rsp_rdata[22]$_DFFE_PP_/SE  320.00 149056.50 -148736.50 (VIOLATED)
    scan_en                                     320.00  63958.86  -63638.86 (VIOLATED)

The scan swap ties every SE pin to the port, and the functional SDC holds
``scan_en`` at 0. The resizer leaves a constant net alone, and port buffering
skips an input under case analysis, so the 7,800 loads hung on one input
buffer. We now release the case analysis in the hook ahead of ``repair_design``
(``flow/resize.tcl``). The next run inserted 655 buffers on that net and left
no slew, capacitance or fanout violation.

Spare cells without supplies
----------------------------

The CI checks on the globally placed database reported::

    CI FAIL: 132 supply pins are unconnected

These were the 66 spare cells beside the arbiter and the register block.
``global_connect`` skips cells that are marked dont_touch (ODB-0383), and the
spares were marked before it ran. They are now marked after it.

Results
-------

=========================  ==========  ==========
Figure                     This run    Next run
=========================  ==========  ==========
Setup WNS (ps)             -0.6        +4.2
Setup TNS (ps)             -3.5        0
Hold WNS, ideal (ps)       -7.4        -7.5
Slew violations            7,865       0
Unconnected supply pins    132         0
=========================  ==========  ==========

The RTL changed between the two runs, so the slack figures compare two
netlists. Global routing was not run on this database.
