=====================================
Drohobych-BBRX core flow to GDS
=====================================

1 Design
========

The core partition ``bbrx_core`` is taken from its placed database to a
GDS and its hand-off views by five OpenROAD stages and a KLayout
stream-out, each run by ``make`` from the repository root. Every stage
reads the database of the stage before it from the build folder (``OUT``,
by default build/bbrx_core), writes its own database there, and stops with
a FAIL line when one of its checks fails. A stage can therefore be run
again alone after a change to its own script or settings. The stages are
listed below.

.. table:: Stages after placement

   ============ ============================ ========================= ==========================
   Target       Script                       Reads                     Writes
   ============ ============================ ========================= ==========================
   cts          flow/bbrx_core/cts.tcl       placed.odb                cts.odb, cts_clock.rpt
   groute       flow/bbrx_core/groute.tcl    cts.odb                   groute.odb, congestion.png
   route        flow/bbrx_core/droute.tcl    groute.odb                route.odb
   finish       flow/bbrx_core/finish.tcl    route.odb                 final.odb, .def, .v, SPEF
   gds          scripts/stream_gds.py        final.def                 final.gds, final.png
   views        flow/bbrx_core/views.tcl     final.odb, SPEF           views/
   ============ ============================ ========================= ==========================

The settings of every stage are kept in flow/bbrx_core/setup.tcl, grouped
by stage. Each openroad run takes the thread count from ``THREADS``,
unless ``PLACE_THREADS`` (floorplan and placement), ``CTS_THREADS`` (tree
and global route), ``ROUTE_THREADS`` (detailed route) or ``ECO_THREADS``
(ECO and hold pass) pin it for its stage. The router's and placer's
results depend on the thread count, so ``make signoff`` pins each stage to
the count that run R12J's stage used (7, 8, 12 and 8). The
sign-off configuration reads final.odb and final.gds from build/bbrx_core,
and the chip reads the views from build/bbrx_core/views.

2 Clock tree
============

2.1 Trees
---------

The functional constraints name three clocks on input pins, ``clk``,
``fe_clk`` and ``spi_sck``, and each gets its own tree. ``host_clk`` is a
generated clock on an output port and needs no tree. The kit's Liberty
limits every net, clock nets included, to a fanout of 8, so leaf clusters
hold at most 8 sinks within 60 um. The trunk is rebuffered every 300 um
with ``sg13g2_buf_16``, which drives that length of Metal4 with about
60 ps of slew. The 100 um used up to run R9b gave the ``clk`` tree 29
levels and 3.9 ns of insertion; on R9b's placement, 300 um gave 25
levels and 3.40 ns, with the same spread (0.87 ns, placement estimate,
trial t10). The tree settings are listed below.

.. table:: Clock tree settings

   ========================= ====================== ==========================================
   Setting                   Value                  Reason
   ========================= ====================== ==========================================
   Root buffer               sg13g2_buf_16          drives the trunk across 2.3 mm
   Tree buffers              sg13g2_buf_4, _8, _16  sized by the builder
   Cluster size              8 sinks                the kit's fanout limit
   Cluster span              60 um                  keeps leaf nets short
   Buffer spacing            300 um                 fewer levels than 100 um
   Routing layers            Metal2 to Metal5       as for signals
   Non-default rule          none                   see below
   ========================= ====================== ==========================================

Clock nets are built without the tree builder's wider spacing rule. Under
congestion the global router gives up such rules one net at a time and
starts its overflow rounds again after each, which kept the first global
route of this core running for over an hour.

Of the 14,401 ``clk`` sinks, 3,624 registers hang on the ungated tree and
the rest lie behind 71 clock gates. The tree builder treats each gate as
a sink of the ungated tree and builds a tree of its own below it, then
balances the gated subtrees against the ungated registers with delay
buffers near the root of ``clk``. Those buffers set most of the
insertion delay: without them (``-no_insertion_delay``, trial t10m_D) the
sinks spread over 2.11 ns, with them over 0.61 ns.

Before the tree is built, every clock gate is moved to the centre of the
sinks it drives and the placement is legalized again. Global placement
leaves a gate beside its enable logic, so in run R9b the gates of the
acquisition unit sat hundreds of microns from their registers and each got
a tree of seven levels across the unit, which launched 0.5 ns ahead of
the registers they feed and caused R9b's hold misses.

After the tree is built, each clock input whose first load lies more than
120 um from its pin gets an ``sg13g2_buf_16`` beside the pin, which then
drives the wire to the tree. In run R9b the ``spi_sck`` pin drove about
1 mm of wire, 0.534 pF, and the chip's pad missed its slew and load
limits. ``clk`` already had the tree builder's first wire buffer within
that distance.

2.2 Macro clocks
----------------

Each SRAM's clock pin is taken off its gated clock net before the tree is
built, so that the builder does not balance the macro against the
registers beside it. Afterwards the pin is joined again to the output of
its clock gate through a buffer of its own (``sg13g2_buf_8``), placed
next to the gate, because the gates lie up to 900 um from the macro's
clock pin. The wire from that buffer to the pin is then split as a long
leaf (section 2.4): a buffer beside the pin and repeaters on the wire's
way round any macro in between. Up to run R11 the leaf buffer was put at
the macro's centre and legalized wherever there was room, which for banks
0 and 1 was beyond the macro's far edge, and the repeaters stood on the
straight line across the bank pair, so that the router took bank 5's
macro clock round the pair on a detour of 2 mm (0.48 pF, 0.74 ns). R11's
extracted macro clocks were 0.25 ns to 0.53 ns behind their registers at
banks 0, 1 and 5. The macro then sees its clock one subtree ahead of its request
and read registers. That lead is added to the read hop, whose clock to
data is 5.15 ns to 5.46 ns at the slow corner, and it reduces the hold
padding at the data and mask pins, whose hold requirement reaches 1.05 ns.
The request registers launch late against the macro, which costs the
request hop the same amount out of a margin of several nanoseconds.

2.3 Repair
----------

Once the tree is built, the functional constraints are read again with
``::clock_tree_built`` set, so that port budgets count from the mean
clock arrival at the registers. Slew and capacitance are repaired first,
keeping 20% of each Liberty limit free, because the clock gates hang on
the tree near its root, away from their enable logic (run CTS2: an enable
net of 0.17 pF with 3.2 ns of slew against the limit of 2.5 ns missed its
gating check by 1.06 ns). Setup repair then runs at the slow corner
with sizing, pin swaps, cloning and load splitting, without new buffers.
A tree net left above the kit's fanout limit of 8 is split by position
behind buffers of its own (one net of 16 loads under a decoder clock gate
in run R5).
Before that repair, the SRAMs' tied-off BIST inputs get tie cells of
their own, one for every four pins, placed at the pins (run R5's sign-off
found these pins at 1.26 ns of slew at the typical corner against the
macro's limit of 0.476 ns, driven by shared tie cells along the macro
edge); tie cells left without loads are removed.
Hold repair follows with the slow and fast corners loaded, a margin of
0.10 ns and the scan enable freed from its case analysis, so that shift
paths are padded as well. The scan enable is freed for every slew and
capacitance repair too, at this stage, at global route and in the ECO, so
that its buffer tree from the pin buffer to every SCE pin is kept within
the Liberty limits at the slow corner. Run R9b repaired it only at
placement, and its sign-off found 36 pins of that tree at up to 4.35 ns
of slew. Cells are then legalized with one site of
padding on each side.

2.4 Long clock leaves
---------------------

The tree builder leaves some nets whose few sinks lie far apart, mostly
under the clock gates of the acquisition channels and of the banks, whose
registers placement spreads. Run R5 had leaf nets of 7 sinks spread over
600 um to 1,300 um, and its sign-off found 120 register clock pins over
the 150 ps clock slew limit at the typical corner (687 ps worst). After
the tree is built, every clock net that has a sink among its loads and
whose pins span more than 160 um (half perimeter) has its loads split in
two along the longer side until each group spans at most 100 um. Each
group that does not lie beside the driver gets an ``sg13g2_buf_8`` at its
centre, and a group buffer more than 300 um from the driver gets
repeaters on the way back to it, one every 300 um
(flow/common/clock_split.tcl). That way is the straight line, or, where
the line crosses a macro (back-to-back bank pairs count as one), the
shortest way round one end of it. A macro pin is taken 12 um out from its
edge, outside the halo. Trunk nets without sinks are left alone, since
their length costs delay, not sink slew, unless one of their loads lies
across a macro from the driver. The tree builder takes such a net as a
straight line, while the router must go round the macro: run R11's
global route had bank 5's subtree nets of 300 um routed at 1.5 mm. On run R5's clock tree
database this split 317 nets with 639 buffers, and the register clock
pins over 150 ps at the typical corner, with placement estimates, went
from 59 to none (worst 309 ps to 114 ps; scratch trial, not a run of
record).

Such a way round a macro adds about 0.17 ns a repeater. On the routed
core, the ECO's clock pass (section 3.7) gives the leaves behind the
longest of these chains a clock on their own side, and moves the late
groups of a gated subtree that crosses a bank pair onto copies of the
gate on their side.

2.5 Balanced tree (opt-in)
--------------------------

Three settings, off by default, build the tree of clock trial 5
(runs/clock_trial.rst section 8); the run of record uses none of them.

- ``CLOCK_GATE_SIDES=1``: before the build, a clock gate whose loads lie on
  both sides of a bank pair (loads grouped by the free rectangles between
  the banks, groups merged while the straight line between their centres
  is clear) gets a copy with the same inputs for each group of at least
  four loads, at that group's centre (flow/common/clock_gate_split.tcl).
  Each macro clock pin joins the copy on its side; on run R13B the rtl
  check then failed the clock pins of banks 4 and 5, fed from copies
  (runs/clock_trial.rst section 8.7), so this is still to change.
- ``CLOCK_SPLIT=slow``: after the build, only leaves with a sink slew over
  0.18 ns at the slow corner (placement estimates) are split, each group
  behind its own buffer without repeaters, instead of every leaf over
  160 um with repeaters round the macros (section 2.4).
- ``CLOCK_BALANCE=1``: once the constraints are read again, the tree is
  padded towards the 0.85 quantile of the leaf nets' mean register
  arrival, with the macro clock pins counted 0.5 ns late so that the
  macros keep that lead, in up to three rounds
  (flow/common/clock_balance.tcl; settings in setup.tcl).

2.6 Wire estimates and slew during repair
-----------------------------------------

Placement, the clock tree stage and global route estimate wires with the
platform's per-layer RC, every capacitance scaled by 1.3 (``wire_cap_scale``).
On run R5's routed core the slow corner's extracted wire capacitance was
1.35 times the placement estimate over all 96,192 nets, 1.17 to 1.22 for
nets under 30 fF and 1.38 to 1.48 from 30 fF to 180 fF, so without the
scale every stage before extraction saw too little load.

Repair also keeps data slew at the slow corner under 1.0 ns
(``repair_max_slew``, a ``set_max_transition`` applied in the flow only),
well inside the Liberty limit of 2.5 ns. Run R5's worst sign-off path
(-3.617 ns) lost 2.4 ns and 1.4 ns in two gates of drive 1 and 2 that drove
0.25 pF and 0.42 pF of routed wire at 3.1 ns and 2.1 ns of slew, and
run R8b's worst path at global route lost 1.4 ns in the same way; at
global route those nets were still inside the Liberty limit, so repair
left them.

3 Routing
=========

3.1 Global route
----------------

Global routing uses Metal2 to Metal5 with the kit's cell-grid tracks. Its
capacity is reduced most on Metal2, which carries the pin access. The
reductions usual for this kit (0.65 on Metal2, 0.50 on Metal3 and 0.15
above) left 15,204 tracks of overflow after 50 rounds, nearly all of it
over and beside the back-to-back bank rows 1 and 2. Banks block Metal1 to
Metal4 and Metal5 runs horizontally, so no vertical track crosses a bank,
and all north-south traffic between the channels crowds the central
column above the hub. The reductions used are listed below.

.. table:: Global route capacity reduction

   ========= =========== ====================
   Layer     Reduction   Usual for the kit
   ========= =========== ====================
   Metal2    0.30        0.65
   Metal3    0.25        0.50
   Metal4    0.10        0.15
   Metal5    0.10        0.15
   ========= =========== ====================

Clock nets are routed first, on their own, and the data nets after them
around the clock routes. Routed together, the router sent clock nets in
the crowded channels on detours of up to 2.5 mm: run R11's global route
had 66 clock nets more than 500 um longer than their pins' span, and
bank 5's registers came 0.7 ns late. The router skips special nets, so
the data nets are marked special for the clock route, and an incremental
route then takes them in as new nets, leaving the clock routes in place.
Nets with a port or a do-not-touch mark are routed with the clocks. If
the data nets do not fit, the whole design is routed again in one pass.
On run R11's tree (a trial in scratch, not a run of record) this left 39
such clock nets, cut clock wire from 763 mm to 711 mm and the estimated
register spread at the slow corner from 1.96 ns to 1.45 ns, with the
total wire unchanged (8.40 m against 8.38 m).

The stage stops when a route ends with overflow after its 50 congestion
rounds, because detailed routing is not started on an overflowing global
route. The router writes its congestion report as soon as any round
overflows, even when later rounds clear it, so the stage judges by the
router's own result (an error unless the route ends clean) and only then
counts the report's markers. It draws them over the die and macro outlines
(congestion.png), since the router's own heat map is filled only when its
GUI is open.

3.2 Repair at global route
--------------------------

Routes around the banks are longer than placement estimated, so slew and
capacitance are repaired again with global-route parasitics, keeping 20%
of each limit free, and the changed nets are routed incrementally. Setup
repair without new buffers follows, then hold repair at both corners with
placement parasitics: with global-route parasitics every hold cell reroutes
its nets before the next is chosen, and one attempt spent over 40 minutes
on 1,584 endpoints (run R5). An
incremental route after the hold cells ended congested in 19 gcells (run
G2), so the whole design is then routed again with the full 50 rounds and
judged as before. That route takes detours of its own, and in run G2 two
nets of 0.2 pF that had met their limits earlier reached 2.6 ns of slew
and a setup miss of 3.4 ns. Slew and capacitance are therefore repaired
once more on the final route, and the changed nets routed incrementally.
An incremental route that ends congested is replaced by a full route.

The setup repair at global route uses every move, buffering included,
and the buffer chains it strings are removed again (``GRT_BUFFER_REPAIR=0``
restores sizing alone, as in runs R5 and R9b). On run R9b's global route
(build/x9c, a trial script that routed R9b's database again and repaired
it) it took setup from -1.501 ns to -0.862 ns and TNS from -55.8 ns to
-15.8 ns in about two minutes, for 0.1% more cell area. Run R9c is the
full stage with it (runs/route_r9.rst).

3.3 Antennas
------------

Antenna violations are repaired on the global route with
``sg13g2_antennanp`` diodes, up to 5 rounds with a ratio margin of 10%,
and again after detailed routing, up to two rounds, each followed by
another detailed route of the nets that changed.

3.4 Detailed route
------------------

Detailed routing takes its layers, Metal2 to Metal5, from the routing
layer setting and runs for at most 64 rounds. Its result is saved
(route_first.odb) before antenna repair, whose detailed routes can take as
long again. The stage fails on any DRC marker left in droute_drc.rpt, but
keeps route.odb for inspection. Antenna nets that its two rounds leave go
to the ECO, whose own antenna rounds run over every net and which fails on
any that remain. Until commit 0d58706 the stage failed on them too, so
``make signoff`` stopped at R12's detailed route (one antenna net, which
R12I's ECO cleared), as the rebuild of runs/route_r12.rst section 10
showed. A database finished straight from the detailed route
(``FINISH_FROM=route``) is judged for antennas by the sign-off command.

3.5 Timing ECO
--------------

The ECO stage (eco.tcl) reads the routed database with its extracted and
corner-scaled parasitics and works in this order:

1. It notes every instance's master, place and status and every net's pins.
2. It gives the SRAMs' tied-off BIST inputs tie cells of their own, one for
   each four pins, put at the pins and legalized (run R5: one shared tie
   cell drove them with up to 1.39 ns of slew at the slow corner, against
   the macro's 0.6 ns pin limit); tie cells left without loads are removed.
3. It puts a buffer at each macro input pin whose slew at slow exceeds
   0.45 ns and whose driver stands 100 um or more away (below).
4. It sizes up the clock buffers of port registers that see ``clk`` late
   (below).
5. It repairs slew, capacitance and fanout with the 20% margins of global
   route, then setup by sizing and pin swaps alone with a margin of
   0.05 ns.
6. It cuts the long single wires of paths that still miss setup with
   repeaters, and keeps them only where the path gains (below).
7. It repairs hold with delay cells at a margin of 0.05 ns, then setup by
   sizing once more.
8. It locks every unchanged cell while the new and resized ones are
   legalized, and gives the cells their status back.
9. It routes each net whose pins changed, moved or resized globally, with
   overflow allowed and without capacity reductions, then in detail, with
   antenna repair as in section 3.4. It stops before it destroys any wire
   when more than 5,000 nets changed (477 in run R12F); a trial start that
   overwrote its record of the start state counted 102,567.

Every net is first given its placement estimate (with the wire capacitance
scale of section 2.6), and the extraction then replaces the estimate on
the nets that it holds. A net that the ECO splits, creates or reconnects
loses its extracted parasitics and is estimated again as it changes.
Until run R12E the session read the extraction alone, so the new nets had
no wire at all: repair sized their drivers against pin loads, and a
``sg13g2_buf_1`` that it inserted into acq's datapath took sign-off setup
from -0.342 to -0.615 ns.

The constraints are read again once the extracted parasitics are in,
because the port budgets count from a register at the mean clock arrival
that the SDC picks as it is read. Read before the parasitics, it picked
one 0.35 ns above the extracted mean, and run R11's ``irq`` met by
0.185 ns in the flow and missed by 0.165 ns at sign-off.

A macro input at the end of a long wire takes its slew from the wire
rather than from its driver: bank 4's ``A_DIN[22]`` stood 860 um from its
repeater in run R12 and reached 0.635 ns at slow against the macro's
0.595 ns. Repair puts its buffer next to the driver and leaves the wire
(a trial on R12's database gave the new net 788 um of wire), so the ECO
puts a ``sg13g2_buf_4`` at the pin itself, 12 um out from the macro edge.
The long wire then ends on a standard-cell input, whose limit is 2.5 ns,
and the pin is driven over a few microns. The buffer adds delay to a
request path, where hold, not setup, is short.

Sizing cannot shorten a wire. ``irq`` runs 2.5 mm from its register to
its pin over ``sg13g2_buf_16`` repeaters, one of them driving 371 fF
(-0.010 ns at sign-off on R12 and R12F). For each path that still misses
after sizing, every wire from a driver to a single load that is longer
than 450 um on its way round the macros gets a repeater for every 450 um
beyond the first, placed on that way. The path's endpoint is timed again:
the repeaters stay where it gains at least 5 ps and are taken out by hand
otherwise. The new wires carry placement estimates, and a wire given back
loses its extracted parasitics, so the step is kept to paths that miss; a
trial over every path within 0.10 ns of setup on R12F's database made
``irq`` 0.1 ns worse.

Run R12E also moved the register of an output port that missed setup
towards its pin (``irq``, 2.5 mm away behind four buffers, -0.010 ns). The
moved register was clocked from the nearest net of its own clock branch,
which put its clock 1.0 ns ahead of the mean (port skew item), and it
dragged its scan enable, reset and scan data wires along, which left 25
pins over their slew limits. The step was taken out; the port is sized
like any other path.

A register at a port must see ``clk`` within 0.5 ns of the registers'
mean arrival (sign-off's port skew item). Run R12's host port registers
came 0.525 ns late, behind four ``sg13g2_buf_8`` repeaters ahead of their
clock gate, so the ECO sizes up every buffer smaller than
``sg13g2_buf_16`` on the clock path of a port register more than 0.45 ns
late.

On a routed database the global router counts every existing wire as a
blockage. It frees the tracks of a wire only when it destroys the wire
itself, which it does for each net that it routes again. The stage
therefore leaves the changed nets' wires in place until the incremental
route ends, and afterwards destroys only those that the router kept (none
in the run R5 ECO rerun). The capacity reductions of section 3.1 are set to
zero before the incremental route starts, where the router sets up its
capacity, because the existing wires already occupy the space that they
keep free.

The incremental global route is run with overflow allowed. Without that
option the global router rips up every net that crosses an overflowing
gcell and destroys its detailed wires as well. The detailed router keeps
every net that still has wires fixed in its first three passes and routes
only the others, so these unchanged nets had to be fitted in between fixed
wiring and the route did not converge (run R5E, runs/signoff_first.rst
section 4). The stage prints how many nets are left without wires for the
detailed router and how many of them the ECO did not change. The second
figure must stay close to zero.

In the run R5 ECO trial (build/eco_r5) the stage still destroyed the wires
before the route and kept the reductions of section 3.1. The old wires of
3,214 nets then stayed counted, the incremental route ended with an
overflow of 2,131 (716 on Metal4), and the detailed router stalled on
Metal4 shorts inside the outlines of banks 2 to 5 (y = 1,089 to
1,343 um). After its pass 8, 261 of the 262 Metal4 markers lay there, and
260 of them touched VSS, VDD or a macro, that is the macros' upright Metal4
supply pins and obstructions. Those guides were not kept, because the
trial was stopped before it wrote a database. The global route alone was
therefore repeated on the repaired database of the same edits with the
changed nets' wires removed, once with and once without the reductions
(run R5 ECO route probe, build/eco_r5a). The probe routes all 3,026 nets
without wires at once, so its figures are larger than those of the
stage's own route. A guide counts as crossing a bank when it reaches more
than 20 um inside the bank's outline. No guide of the detailed route
(route.odb) does so. The guides of the stage's own route are counted from
eco.odb, which the rerun had not yet written.

.. table:: Global route of the changed nets on run R5

   ==================================== ============ ============ ==========
   Figure                               Probe, 3.1   Probe, none  Stage now
   ==================================== ============ ============ ==========
   Reductions                           section 3.1  none         none
   Nets routed                          3,026        3,026        2,302
   Overflow, all layers                 940          75           0
   Overflow, Metal4                     325          44           0
   Guides crossing a bank, Metal2       41           0            n/a
   Guides crossing a bank, Metal3       16           0            n/a
   Guides crossing a bank, Metal4       8            0            n/a
   Nets with such guides                29           0            n/a
   ==================================== ============ ============ ==========

Seven of the 32 signal nets in the trial's Metal4 markers after pass 8 are
among the 29 nets of the first probe. The second probe left its overflow
of one track per gcell in 75 gcells of the central column beside banks 2
and 3 (x = 780 to 1,450 um, y = 1,250 to 1,400 um).

The table below compares the attempts on run R5. All made the same edits
(424 tie cells, 239 buffers and 80 resized cells from slew and capacitance
repair, 223 cells sized up and 138 pin swaps for setup, 581 hold cells)
and changed the same 3,214 nets. The run R5E figures for the global route
were measured by repeating its edits up to the global route in the trial
folder. The trial ran with 4 threads, first from a copy of the script and
then by ``make eco`` with the stage of that time, and both sessions gave
the same figures up to pass 8. The rerun (build/eco_r5b) is ``make eco``
with the stage as it stands, also with 4 threads, on a machine shared with
another place-and-route run.

.. table:: Incremental routes after the ECO on run R5

   ================================= ============ ============== ==============
   Figure                            Run R5E      R5 ECO trial   R5 ECO rerun
   ================================= ============ ============== ==============
   Nets routed by the global router  6,559        2,302          2,302
   Global route overflow             not noted    2,131          0
   Unchanged nets that lost wires    4,112        3              3
   Violations after pass 0           104,510      24,773         22,965
   Violations after pass 2           73,093       4,162          5,417
   Violations after pass 3           not reached  798            1,754
   Violations after pass 7           not reached  345            586
   Violations after pass 12          stopped      217 (56 min)   87
   End                               stopped      stopped        stopped in pass 13
   ================================= ============ ============== ==============

In the rerun only 15 markers after pass 4, 4 after pass 8 and 2 after
pass 12 had their centre inside a bank outline. The markers gathered at
the pin edge of bank 2 and in the channel beside it (x = 744 to 1,076 um,
y = 1,229 to 1,402 um after pass 8), where 213 of the changed nets have a
pin, among them 61 buffers from slew and capacitance repair and 34 hold
cells. After pass 12 the 87 markers left lay in a strip above the pin edge
of bank 2 (x = 648 to 1,024 um, y = 1,341 to 1,378 um), mostly Metal2 and
Metal3 shorts between signal nets. Pass 8 took about 20 minutes, with one
of the four threads working on that strip for most of it. The rerun was
stopped in pass 13, about 1 h 40 min after it started, when the machine's
runs ended, so its end, its antenna rounds and its routed timing are not
known. It has not been run again.

The repairs gave the following estimates, from the extracted parasitics
before the ECO, and from the same parasitics with the changed nets
estimated by the resizer after it (eco_before and eco_repaired).

The rerun gave the same estimates as the trial.

.. table:: Slack before and after the ECO repairs (run R5 ECO trial)

   ============================ ============ ============
   Check                        Before       Repaired
   ============================ ============ ============
   Setup WNS, slow (ns)         -3.832       -2.611
   Setup TNS, slow (ns)         -250.8       -26.3
   Hold WNS, slow (ns)          -0.520       +0.073
   Hold WNS, fast (ns)          -0.371       +0.050
   ============================ ============ ============

Run R9E is ``make eco`` on R9b's detailed route (build/r9e, 4 threads on
a loaded machine). Its repairs took hold from -0.795 ns (slow) and
-0.539 ns (fast) to +0.156 ns and +0.050 ns on the resizer's estimates
(setup unchanged at -0.669 ns, the host outputs) and changed 1,237 nets and
no unchanged one. Its detailed route went from 4,730 violations after
pass 0 to 51 after pass 3, 10 after pass 4 (eight shorts round one spot of
channel A, x = 1,249 to 1,258 um, y = 1,346 to 1,349 um, and two on
Metal5 nearby), 9 after passes 5 and 6, at about 8 minutes a pass, and
none after pass 7.

The finish stage reads the detailed route (route.odb) by default.
``FINISH_FROM=eco`` takes the ECO's database (runs R12F to R12I),
``FINISH_FROM=eco_hold`` the hold pass's of section 3.6 (runs R12J and
R15), and ``FINISH_FROM=eco_clock_hold`` the last hold pass's of section
3.8 (run R16 and ``make signoff``). Runs R5 and R9b were finished from
their detailed routes.

3.6 Hold pass
-------------

``make eco-hold`` extracts the ECO's database (eco.odb) in a session of its
own and runs eco.tcl again with ``ECO_PASS=hold``, which reads eco.odb
with that extraction and writes eco_hold.odb. It takes step 1 of section
3.5 and skips steps 2 to 6. Before it repairs hold it mends setup on its
own extraction in three steps:

1. A buffer with one load on a path within 0.05 ns of setup (``host_clk``
   aside) whose way from its driver round the macros and on to its load
   is 200 um longer than the way from the driver to the load, and more
   than half as long again, is moved to the middle of the driver's way to
   the load, in up to three rounds. The move is judged by geometry alone:
   the moved nets keep their old extracted wires in the session.
2. Setup is sized (sizing and pin swaps, margin 0.05 ns) in three rounds,
   with the extraction read again before each, as in step 5 of section
   3.5.
3. A macro that starts a path still short of setup has the buffers
   smaller than ``sg13g2_buf_16`` from its clock pin back to the first
   cell that is not a buffer or that drives more than one load sized up to
   ``sg13g2_buf_16``.

The full pass sizes the nets that it creates on placement estimates and
routes them afterwards. In run R15 it added ``fanout23061``, a
``sg13g2_buf_1`` that drove 0.181 pF once routed (1.145 ns of slew), and
three ``u_sched`` paths through it read -0.506 ns at slow on the extraction
of eco.odb, against -0.261 ns in the full pass's own session; the sizing of
step 2 took them to +0.05 ns or more. Bank 5's read hop into
``u_xbar.bank_rdata[382]`` then read -0.126 ns: its register lies across
the bank pair from the macro's pins, and the macro's ``A_CLK`` came
0.92 ns after its clock gate through three ``sg13g2_buf_8`` round the pair;
step 3 sized them up, which took the hop to -0.041 ns (runs/route_r15.rst).

It then repairs hold in its own way. Every endpoint whose hold slack at fast
on the extraction is under 0.05 ns, and whose setup slack at slow is at
least 1.0 ns, gets an ``sg13g2_dlygate4sd1_1`` at its pin. The extraction
is read again before each of up to three rounds. Steps 8 and 9 then
legalize and route the changed nets as in the full pass.

The pass exists because ``repair_timing -hold`` estimates the nets of the
paths that it visits again and then judges the paths on those estimates.
Run R12I's ECO session reported hold at fast of +0.050 ns after its
repair. On the extraction of its result, the scan hop from
``u_vit.u_trace.trace_column[31]`` to the SCD pin of
``u_host_tx.end_hw[18]`` read -0.006 ns at fast, the same as on the
extraction before the ECO, and no cell on that path had changed. The flat
timing check failed on that hop (the sign-off command's complete run on
R12I put it at +0.047 ns in scan mode at fast, with its own extraction). A first try of the hold pass with ``repair_timing -hold``
on R12I's ECO database inserted nothing and reported the hop at
+0.020 ns. That try was stopped and the delay cells replaced it.

Run R12J is the hold pass on R12I's ECO database (8 threads). It found six
endpoints under the margin: three scan hops into SCD pins (-0.006,
+0.010 and +0.011 ns), two traceback SRAM address pins (``A_ADDR[5]``,
+0.019 and +0.045 ns) and acq's ``queue_mode[2][1]`` SCD pin (+0.046 ns).
Each had at least 6.0 ns of setup at slow. Six delay cells brought every
endpoint to 0.05 ns or more in one round. Twelve nets were routed again,
the detailed route ended with 0 markers after its first optimization pass
(9 minutes), and the antenna check found none. The finished database reads
hold at fast of +0.051 ns and at slow of +0.118 ns on the flow's extraction
(build/r12j/final_summary.rpt).

3.7 Clock pass
--------------

``make eco-clock`` extracts the hold pass's database (eco_hold.odb) in a
session of its own and runs eco.tcl again with ``ECO_PASS=clock``, which
reads eco_hold.odb with that extraction and writes eco_clock.odb. It
mends the clock wires that the tree builder draws straight across a bank
pair and that the router then leads round the pair
(flow/common/clock_sides.tcl), and then takes the hold pass's steps of
section 3.6.

1. Each ungated leaf buffer behind a chain of ``clock_repeater`` cells
   (section 2.4) whose input arrives more than 0.30 ns after the chain's
   start takes its clock from the ungated net on its own side (straight
   line clear of the macros) whose driver's arrival is nearest to the
   chain's start, within 300 um, each um counting 0.0005 ns, and never
   from a net below the leaf itself; the repeaters left without loads go.
2. The register and macro clock pins of each clock gate are grouped as in
   clock_gate_split.tcl (section 2.5): groups that see each other only
   round the macros, a group under four sinks joining the largest. The
   first group is the one that holds the gate's macro pins, or the
   largest. A further group is late when its registers' mean arrival is
   more than 0.30 ns after the first group's.
3. Where the first group is the largest, the gate and its tree stay, each
   late group is taken off it, and the tree cells left without a sink go
   with the builder's dummy loads on their nets. Where the macro pins lie
   in a smaller group and a group is late, the whole subtree is taken
   down and the gate moves to the centre of its macro pins' group, so that
   each macro stays on the gate of the RTL.
4. Each further group gets a copy of the gate (``_side1``, ``_side2``)
   at its centre, with the gate's enable and test inputs and its clock
   from an ungated net on its side chosen as in step 1 against the gate's
   own clock arrival. Under each gate so placed, the registers are cut
   into clusters of at most eight within 100 um, each behind an
   ``sg13g2_buf_8`` at its centre, the leaves eight to an
   ``sg13g2_buf_16`` above them up to one root beside the gate; each
   macro clock pin hangs behind an ``sg13g2_buf_16`` of its own at the
   pin.
5. In up to two rounds, on placement estimates for the new nets and the
   extraction for the rest, each new group is padded with
   ``sg13g2_buf_16`` cells ahead of its root (0.10 ns each, rounded up
   from 0.03 ns) towards the median arrival of the registers not moved,
   and each macro pin ahead of its buffer towards a lead of 0.5 ns over
   its group's registers.

3.8 Last hold pass
------------------

The clock pass judges hold on placement estimates for the clock nets that
it builds. ``make eco-clock-hold`` therefore extracts the clock pass's
database (eco_clock.odb) in a session of its own and runs eco.tcl with
``ECO_PASS=clock_hold``, which takes the steps of the hold pass (section
3.6) on that extraction and writes eco_clock_hold.odb. Its delay cells go
to every endpoint under the 0.05 ns margin at slow or at fast, in up to
six rounds. ``FINISH_FROM=eco_clock_hold`` finishes it, and ``make
signoff`` does so.

3.9 Clock limits
----------------

The finished core's clock report (``make finish``, ``make clock-report``)
then fails when the ``clk`` register spread exceeds 1.50 ns, ``fe_clk``'s
0.25 ns or ``spi_sck``'s 0.10 ns, or when a macro clock pin is not 0 ns to
0.8 ns ahead of the mean of its request registers and of its read
registers (``CLOCK_LIMITS`` in the Makefile; doc/constraints.rst 2.1).

4 Finish
========

4.1 Fill and final database
---------------------------

Gaps in the rows are filled with ``sg13g2_fill_8`` down to
``sg13g2_fill_1``. The kit's decap cells are not used, because they break
the Metal1 spacing rule M1.b next to some cells. The stage then writes
final.odb, final.def and final.v (without fill cells) before extraction,
which drops the router's patches from the database in memory.

4.2 Parasitics and timing
-------------------------

Parasitics are extracted once, with the rule file of the kit's own flow
(IHP_rcx_patterns.rules), and written as final.spef for the typical
corner. That file is nominal only, so its capacitance is scaled by 1.12
for the slow corner (final_slow.spef) and by 0.88 for the fast one
(final_fast.spef), which is how the sign-off command derives its maximum
and minimum RC from it. The kit also ships minimum and maximum rule files
made with Magic. On this core they gave 2.4 to 3.7 times the capacitance
of the nominal file, the minimum file above the nominal one too (a clock
trunk net of 0.35 pF read 1.30 pF with the maximum file), and timing from
them showed a setup WNS of -49.3 ns (run F1). They are therefore not used.
The ECO stage extracts the same way, in a session of its own, because
extraction drops the router's patches from the database in memory and the
router then stops on the bent wires left at the pins (DRT-1010).

Setup at the slow corner and hold at the slow and fast corners are then
reported from the extracted parasitics (final_summary.rpt). These figures
are the flow's own. The sign-off command extracts afresh and its figures
are the ones that count.

4.3 GDS
-------

scripts/stream_gds.py reads final.def with the kit's KLayout technology
and layer map, replaces every cell abstract with the cell's layout from
the kit's standard cell and SRAM GDS, and writes final.gds with the core
as its only top cell. LEF files are named by absolute path, since a
technology file looks for them beside the DEF and loses every via with
only a warning. The script fails on a cell without layout, except the
SRAMs' empty bit-kit placeholders, on an orphan cell, and on a routing via
layer without shapes.

5 Views
=======

The views are written for the chip into OUT/views, one openroad session
for each corner, because with several corners loaded the fast model gets
the slow corner's clock-to-output and hides hold misses at the chip. The
files are listed below.

.. table:: Hand-off views

   ============================ ===============================================
   File                         Content
   ============================ ===============================================
   bbrx_core.lef                abstract, each used layer blocked over the block
   bbrx_core_slow.lib           timing model, slow corner
   bbrx_core_typ.lib            timing model, typical corner
   bbrx_core_fast.lib           timing model, fast corner
   bbrx_core_CORNER.spef        extracted parasitics of each corner
   bbrx_core.v                  final netlist without fill cells
   bbrx_core.sdc                functional constraints as read after the tree
   views_CORNER.sdc             the constraints each model was written from
   ============================ ===============================================

The models count from the block's pins, and the chip times the pad driver
in front of each pin itself. Each session therefore reads a copy of the
functional constraints without their driving cell (views_CORNER.sdc, kept
beside the views) and gives every input a zero transition. Until run R12I
the views read the constraints as they were, and ``set_input_transition``
on the clock ports did not replace the driving cell there, so every arc
also counted an ``sg13g2_buf_4``. Written without it on the clock ports
alone, from R12I's database, the fast model's arcs from ``clk`` were 15 to
20 ps shorter (for example 0.956 ns against 0.939 ns, and 0.232 ns against
0.212 ns). A model that counts the buffer makes its output arcs longer,
and its input hold constraints smaller, than the block's, so the chip
reads hold at the block's pins too well. The stage fails if the
constraints have no ``set_driving_cell`` to take out. The supply pins of the abstract stay on
the block's TopMetal1 straps, where the chip grid lands.

6 Clock tree report
===================

scripts/clock_tree_report.tcl measures the trees of a database at one
corner. It walks each clock net from its port through buffers, inverters
and clock gates, reports for each clock the sinks, tree levels, largest
fanout, insertion delay (late arrival, minimum, mean and maximum) and the
spread between them, and for each SRAM clock pin its arrival against the
mean of its request registers (which drive its inputs) and its read
registers (which capture its outputs). It fails on a clock net over the
fanout limit, which a database without a tree shows at once, on a clock
that reaches no register or arrives everywhere at zero, and on a skew
over ``MAX_SKEW_NS`` when that is given. ``make clock-report-selftest``
runs it on the placed database and passes only when the report fails
there.
