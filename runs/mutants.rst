Mutants
=======

``signoff run signoff/hmb_engine.toml --only lock,design,bench,mutants -j 6``
on commit cfc8155 drew 30 mutants over all modules and 20 more in control
logic. The bench caught 25 of 30 (83%, the bar is 85%) and 17 of 20 (85%, the
bar is 70%).

The first draw, on the RTL before the client port was finished, left seven
control survivors (65%). The bench then gained the goal checks on every
figure, the AXI4-Lite response hold check and a test-mode reset sequence,
which caught the fill hold-back, the register-reset bypass and the read-data
hold mutants. Each new check was first seen to fail on its mutant, applied by
hand to a copy of the RTL.

Survivors
---------

We read each survivor against the specification. None changes what the A0
design does at its ports, so no test at the ports can catch it.

======  =======  ===============================================  ===============================================
Number  Draw     Change                                           Why the ports cannot show it
======  =======  ===============================================  ===============================================
0       all      ``hmb_client_port.sv:274``, bit 1 of a           The same-line rule backs up the port's own
                 dependency mask stuck at 0                       order, which already offers replays before new
19      all      ``hmb_client_port.sv:274``, one bit of the       requests and the oldest slot first, and the
                 kept dependency mask inverted                    wake releases parked and waiting slots together.
24      all      ``hmb_client_port.sv:304``, bit 2 of the age     In A0 no younger same-line request can be
                 mask stuck at 0                                  granted ahead of an older one even without the
                                                                  masks. The rule is there for the starvation cap
                                                                  of ECO1, whose forced grant bypasses that order.
28      all      ``hmb_miss_ctrl.sv:570``, ``state ==             The init-done event fires one ``clk`` cycle
                 STATE_INIT`` inverted                            later. The specification gives no cycle bound
                                                                  from the last write response to
                                                                  ``INIT_DONE``.
29      all      ``hmb_tag_pipe.sv:268``, entry field of a hit    The ports ignore the entry number of a hit.
                 result inverted
96      control  ``hmb_miss_ctrl.sv:560``, reset of ``wake``     During reset the wake is recomputed from
                 stuck                                            registers that the same reset clears, and the
                                                                  slots it would wake are cleared too.
97      control  ``hmb_axi_slice.sv:44``, R-slice skid entry      The skid entry is lost only when the slice
                 open stuck                                       output stalls in a cycle with no incoming beat,
                                                                  which costs at most one ``RREADY`` cycle. No
                                                                  stated figure covers the R channel with gaps.
103     control  ``hmb_tag_pipe.sv:142``, tag macro chip enable   It only saves power: read data are used only
                 stuck on                                         after an edge with the enable on.
======  =======  ===============================================  ===============================================

The all-modules draw therefore stays one mutant short of its bar, and
``hmb_engine:mutants:all`` stands in the pending list with this reason.
