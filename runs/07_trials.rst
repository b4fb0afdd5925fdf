Grid and ECO trials on R10
==========================

Both trials start from the final database of run R10 (commit cebaad6). Neither
is a layout run, and neither changes R10's figures.

Supply grid
-----------

R10's sign-off measured 5.66% static drop on VDD and 5.43% on VSS against the
limit of 2.5%. The drop was spread over the whole core (12.4 mV on average on
VDD), and it was worst at the tag macros. Sign-off puts a macro's current on a
single node of its rails, and the 4 um M5 pitch over the macros left each tag
macro with one strap per rail.

We redrew the grid of the R10 database with ``flow/grid_trial.tcl`` and the
grid script of this commit, which has M7 at 10.8 um, M8 and M9 at 7.2 um and a
grid of its own for the tag macros with M5 straps every 0.768 um. The signal
wires stay where they were. The sign-off IR check then ran on that database
alone, with a copy of the sign-off configuration whose ``odb`` entry names it::

    TRIAL_ODB=.../base/6_final.odb TRIAL_PDN=flow/pdn.tcl TRIAL_OUT=build/irtrial/final.odb \
        openroad -no_init -exit flow/grid_trial.tcl
    signoff run build/irtrial/hmb_engine.toml --only ir --out build/irtrial/out

The feed points did not move. ``flow/power_sources.py`` on the redrawn
floorplan database writes the same 40 points per rail, because the old strap
positions are a subset of the new ones.

=====  ==================  ==================  =========================
Rail   R10 grid            Trial grid          Trial grid, M1-M2 vias
                                               every 1 um
=====  ==================  ==================  =========================
VDD    5.66% (39.6 mV)     1.61% (11.3 mV)     1.62% (11.3 mV)
VSS    5.43% (38.0 mV)     2.08% (14.5 mV)     2.12% (14.8 mV)
=====  ==================  ==================  =========================

Both worst points of the second column are tag macro nodes. In the third,
the VSS worst point moves to the clock leaf buffer ``clkbuf_leaf_11_clk``. Earlier trials with the
analysis script that the sign-off run writes showed which part of the grid
matters. Denser M8 and M9 alone took the VDD average from 12.4 to 4.3 mV, and
the M7 straps at 10.8 um then took the worst point from 3.76% to 2.13%. Denser
M5 and M6 in the core helped the worst point only and cost signal tracks, so
they were left out. M7 carried 4.4% of R10's signal demand at global route.
The routing, DRC and timing of the new grid are not known until a layout run
builds it.

Incremental route of the ECO stage
----------------------------------

The ECO stage (``flow/eco.tcl``) was run on R10. It stopped first in the slew
step with ``Empty command name ""``, because a net driven straight from an
input port has no driving pin. The load split now takes the driver's place
from the port in that case. After the fix the session repairs gave:

==============================  ==============  ==============
Item                            Before          After repair
==============================  ==============  ==============
Setup at SS                     -47.8 ps        +5.6 ps
Hold                            -7.5 ps         +5.7 ps
Slew violations                 78              0
New cells, changed cells        n/a             70, 33
Nets to route again             n/a             231
==============================  ==============  ==============

The trial then cleared the guides of every net that the ECO left alone
(63,171 nets), so the router had 7,319 guides instead of 656,379, and track
assignment handled 3,308 wires instead of about 293,000. The first routing
iteration still visits every region of the core, and its memory grew as in a
full route, to 18 GB at 10% and 25 GB soon after on 3 threads. The trial was
stopped there to keep memory for the layout run beside it. No routed ECO
result exists, and the guide clearing is not part of the ECO stage.

Vias between the M1 and M2 rails
--------------------------------

The router's region query of R10 held 4,320,185 V1 shapes, nearly all of them
the default via array between the M1 and M2 rails (a via about every 0.06 um).
We redrew the grid of R10's global-route database with the grid script of
commit 4d9cd2d and a cut pitch of 1 um on that connection, added the fill as
the flow does, and started the stock detailed route on 3 threads. The region
query then held 272,734 V1 shapes. The trial was stopped at 20% of the first
pass, before the layout run beside it reached its own detailed route.

=========================  ==================  ==================
First pass                 R10 (10 threads)    Trial (3 threads)
=========================  ==================  ==================
Memory at 10%              15.3 GB             8.5 GB
Memory at 20%              24.2 GB             14.0 GB
Time to 20%                4 min 49 s          17 min 26 s
=========================  ==================  ==================

The thread counts differ. The ECO trial above, also on 3 threads with the dense
vias, held 18 GB at 10%. The sign-off IR figures of the third column of the
table above include the sparse vias. Their DRC and the router's full run are
not known until a layout run builds them.
