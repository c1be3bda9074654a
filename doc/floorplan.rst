=========================
Drohobych-BBRX floorplan
=========================

1 Design
========

The core partition ``bbrx_core`` is hardened as one block and placed in the
middle of the chip ``bbrx_chip``, inside a ring of 64 pads. The chip's width
is set by the north pad row, which carries both buses in the previous
board's order. The block fills that width less two ring channels, and its
height follows from the starting utilization of 52%. The eight banks stand
in two columns at the west and east edges with their pin edges facing
register channels, the survivor memory lies along the south edge, and the
logic fills the central column and the bands between.

The figures below come from the flow on the RTL as it stood at this
writing. The outline is recomputed by every floorplan run until the RTL is
frozen.

2 Outline
=========

2.1 Width
---------

The north row holds 30 pads of 80 um. Its supply pair (``IOVDD`` and
``IOVSS``) meets another pad at three joints, and each joint takes a 10 um
I/O filler, because the kit's supply pads break its rules where they abut
another pad. The row is therefore 2,430 um long. Each end adds a 180 um corner cell and 140 um for
the bond pad (70 um) and seal ring (70 um). The die widths are derived
below.

.. table:: Width derivation

   ======================================= ==========
   Item                                    Width
   ======================================= ==========
   30 pads x 80 um                         2,400 um
   3 fillers x 10 um                       30 um
   2 corners x 180 um                      360 um
   2 x (bond pad 70 um + seal ring 70 um)  280 um
   Chip die                                3,070 um
   Pad ring inner edge, each side          320 um
   Space inside the ring                   2,430 um
   Core block (2,320 um rows + 2 x 4.8 um) 2,329.44 um
   Ring channel, each side                 50.28 um
   ======================================= ==========

2.2 Height
----------

The floorplan script sums the area of the standard cells and of the ten
macros in the netlist that it places, after the synthesis buffers are
removed and the flops are swapped for scan flops, and divides by 52% of the
core width. The current figures are listed below.

.. table:: Height derivation

   =================================== ================
   Item                                Value
   =================================== ================
   Standard cells (with scan flops)    1,383,660 um2
   Macros (8 x 93,181 + 2 x 96,266)    937,978 um2
   Core width                          2,319.84 um
   Core height at 52%                  1,927.80 um
   Block outline                       2,329.44 x 1,935.36 um
   Chip die (block + 2 x 370 um)       3,070 x 2,676 um
   Utilization after placement         52.6%
   =================================== ================

The cell area still holds one tie cell for each constant pin (about 80,000
um2). Placement later merges neighbouring ties so that each drives eight
pins, which removes about 70,000 um2 again. A tie is merged only with one
within 60 um: in run R5, ties on both sides of the west middle bank pair
shared nets that the router led about 1.5 mm round the banks.

The plan expected about 650,000 um2 of cells and a core 1,310 um high. The
RTL gives about 2.1 times that area, half of it in 12,200 flops, so the core
and the chip are about 600 um taller than planned.

3 Macros
========

Macros are placed by instance query, never rotated, and fixed. Rows are cut
10 um around each macro, which keeps every cell out of a 10 um halo. The
bank rows are listed from the north below, with the current positions.

.. table:: Bank rows

   ====== =========== =========== =========== ======================================
   Row    West        East        Orient      Pins face
   ====== =========== =========== =========== ======================================
   0      B0          B1          R0          south, into channel A
   1      B2          B3          MX          north, into channel A
   2      B4          B5          R0          south, into channel B
   3      B6          B7          MX          north, into channel B
   ====== =========== =========== =========== ======================================

The west column starts at the core's west edge and the east column ends at
its east edge, so each column is 784.48 um of macro and the 10 um halo on its
inner side. Row 0 sits below a 120 um north band that holds ``fe_rx`` and
``host_tx`` under their pads. Rows 1 and 2 stand back to back, 20 um apart,
since neither has pins on that side. The south band below row 3 is 480 um.
Channels A and B share what is left, 476.3 um each, and hold the bank
request and read registers along the pin edges.

The two survivor macros (702.83 um x 136.97 um) stand side by side on the
south edge, 20 um apart and centred, in MX so their pins face north towards
the decoder. The 450 um west of them is free of macros, so the ``clk`` and
``rst_n`` pins enter beside free logic.

With ``EAST_PAIR_DROP`` set to a distance in um, banks 3 and 5 stand that
much lower than banks 2 and 4, so channel A gains that height on the east
side and channel B loses it. At 280 um (run R8a) the two pairs no longer
overlap in height, and routes between the channels can pass beside either
pair as well as through the central column, but channel B east is then
196 um high and overflows at global route. At 200 um (run R8b) the route
has no overflow (runs/route_r8.rst). The floorplan stops when
channel B east would be narrower than two minimum channels. The default
is 200 um since run R9b (runs/route_r9.rst); 0 gives the floorplan of run
R5. ``SOUTH_BAND`` sets the south band (480 um
by default) for trials of the same kind, and the channels share what it
frees.

3.1 Bank registers
------------------

With ``BANK_PIN_REGISTERS=1`` each bank's request registers and read
registers are placed by query at the macro pins they serve, before global
placement. The option is off by default, because with it run R10 did not
route without overflow (runs/route_r10.rst). A request register
(address, write data, mask, write and enable) goes to the input pin it
drives, and a read register to the ``A_DOUT`` pin it samples, one row
outside the halo on the pin edge. A register that serves several pins,
such as a mask bit that drives 32 pins, goes to their centre. The
registers stay fixed while global placement puts the rest of the logic
around them and are legalized with everything else afterwards. Every
bank then has the same hop from its macro to its read registers and from
its request registers to its macro, and in run R10 every macro was
clocked the same 0.43 ns ahead of its registers. Global route, however,
overflowed at the inner corner of the east bank pair, where nets from bank
5's south-facing pins to logic in channel A all pass. In run R9b global placement had
spread them along the channel, and bank 5's read hop missed setup by
0.256 ns at sign-off while bank 4's ``A_DOUT[62]`` drove 75.4 fF against
the macro's limit of 64 fF. Moved after global placement instead, they
landed on placed cells and legalization pushed repair buffers aside
(acquisition setup from -0.24 ns to -1.40 ns, build/r10a).

3.2 Placement regions
---------------------

With ``PLACE_REGIONS=1`` global placement works inside placement regions,
which are removed again before the tie cells merge and repair starts. The
flow leaves them out by default, since no run with them has yet routed
better than run R5 (runs/route_r7.rst). Each bank has a strip along its
pin edge, and the table ``unit_regions`` in flow/bbrx_core/setup.tcl puts
units into the areas listed below. For trials, ``UNIT_REGIONS`` replaces
that table and ``BANK_STRIPS=0`` leaves the strips out. Every area is derived from the macro
positions, no two regions overlap, and units not in the table are placed
outside all regions.

.. table:: Placement areas

   ============ =================================================================
   Area         Rectangle
   ============ =================================================================
   bank0..7     50 um strip along each bank's pin edge, 10 um from the macro
   north        north band, above bank row 0
   north_west   north band west of x = 1,165 um, ``north_east`` east of it
   a_band       channel A between the bank strips, full width
   a_west       the same, west column only, ``a_east`` east column only
   a_central    central column from channel A to the north band
   hub          central column between the channels
   b_band       channel B between the bank strips, full width
   south        above the survivor macros, over their width
   south_west   beside the survivor macros up to bank row 3, west side
   south_east   the same, east side
   ============ =================================================================

A unit held to one area never lies on both sides of a bank row, so none
of its own paths runs around a bank. The bank strips keep the read
registers at the DOUT pins and the leaves of each bank's gated clock short.

Each area must be one rectangle free of macros. The global placer treats a
region of several rectangles as its bounding box and counts no macro
inside it, so it places cells over the banks (run R7c). A cell outside
every region is kept out of all of them, so a unit left free must find
room outside the regions. A region filled to about a fifth made the
placer diverge (GPL-0307).

Synthesis is flat, so only registers carry a unit's name. Every other cell
takes the unit of the nearest named register, counted through nets of up
to 16 pins, and the rest follow any labelled neighbour. The bank port
registers take no logic along, so the launch select and the return mux
stay with the hub, and a cell that drives a macro pin goes with its macro.

3.3 Placement seed
------------------

Global placement of the changed netlist starts from the named cells of an
earlier placement. flow/bbrx_core/placement_seed.txt.gz lists every cell
that keeps an RTL name (registers, clock gates, lockup latches and their
tie cells) with its location and orientation in the placed core of the
release RTL (commit ce09a34, ``make place`` with ``PLACE_THREADS=7``). It
is generated by scripts/placement_seed.py (``make placement-seed
REFERENCE_DEF=...``); cells that synthesis numbers and the buffers that
repair adds are left out, since their names do not carry from one netlist
to the next. Each listed cell that the new netlist holds under the same
name is fixed at its seeded place while global placement puts the other
cells around it, and is free again before repair and legalisation; cells
of the new netlist that the seed does not list are placed freely.
``PLACE_SEED`` names another seed file, and ``PLACE_SEED=none`` leaves the
seed out.

Without the seed, a small change of the RTL moved whole units: a fresh
global placement of the RTL of commit 54668a1 (run R14) put the
acquisition engine about 1.05 mm east of its release place and the host
port logic about 1.54 mm from its pins, and its global route did not end
(runs/route_r14.rst). With the seed, 14,744 of the seed's 14,757 cells are
placed at their release locations (run R15, runs/route_r15.rst).

4 Pins
======

Each signal pin of the block faces its pad. Its position is the pad's centre
line, where the pad's core pin lies, less the block's offset in the chip, so
the routes across the ring channel run straight. Pins are on Metal4 at the
north and south edges and Metal3 at the west and east edges, centred on a
routing track. A pin whose pad lies beyond the block's end is held 2 um from
the corner.

A macro that stands within 60 um of an edge blocks Metal1 to Metal4 from
there to the edge, so no pin may face it. A pin whose pad lies in front of
such a macro or its halo moves along the edge to the nearer end of the
macro, 4 um apart from its neighbours and in pad order, and the chip route
takes the jog inside the ring channel. This moves ``scan_in[0:3]`` and
``scan_en`` past the survivor macros, ``spi_cs_n`` and ``spi_miso`` past
banks 4 and 6, and ``irq`` past bank 3. The floorplan check fails on any pin
that faces a macro.

After global placement the host port's output registers and the ``host_clk``
register are moved 15 um inside their pins on the north edge. The host
outputs are timed against the forwarded ``host_clk``, so only the difference
between their routes and that of ``host_clk`` counts, and registers beside
the pins keep it small. Where placement had left them, in the middle of the
core, the outputs missed their budget by up to 0.99 ns (run CTS1). The edges are listed below.

.. table:: Pin edges

   ======== ====================================================== ================
   Edge     Pins, in pad order                                      Chip pads
   ======== ====================================================== ================
   North    fe_clk, fe_frame, fe_tag[2:0], fe_data[9:0], host_clk,  30, packed
            host_data[7:0], host_valid, host_last, host_error,
            host_ready
   South    rst_n, clk, scan_in[0:3], scan_en, scan_out[0:3]        19, spread
   West     spi_sck, spi_cs_n, spi_mosi, spi_miso                   8, spread
   East     irq                                                     7, spread
   ======== ====================================================== ================

The supply pads have no core pin. The block's ``VDD`` and ``VSS`` pins are its
TopMetal1 straps.

5 Power grid
============

The grid of the block is listed below. Signals use Metal2 to Metal5, and the
chip adds TopMetal2 straps and its ring above.

.. table:: Core grid

   ============ ============================ ======================================
   Layer        Shape                        Purpose
   ============ ============================ ======================================
   Metal1       0.44 um rails on every row   cell supply
   TopMetal1    4 um straps, 50 um pitch     block pins, joined to the rails
   Metal5       2 um straps, 12 um pitch     across the macros' Metal4 supply pins
   ============ ============================ ======================================

The macro grid covers each macro with a 1 um margin and connects Metal4 to
Metal5 and Metal5 to TopMetal1. The placement flow stops if any supply pin
is off its net or if ``check_power_grid`` finds a floating shape. Static IR
drop has not been analysed yet.

6 Scan chains
=============

The flops are swapped for scan flops (``sg13g2_sdfrbpq_1`` and its kin)
after the floorplan and before the grid, and stitched after global placement
in four chains of equal length. Each chain runs from ``scan_in[k]`` to
``scan_out[k]``.

Each flop's clock is traced back to a port through buffers, inverters and
clock gates, which gives its domain (port and edge). The chain order takes
the falling-edge domains first, then the other rising-edge domains, then
``clk``. Within a domain the flops follow 40 um columns, up one and down the
next. The whole order is then cut into four equal parts.

A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high, ``GATE_N`` on the
launching flop's clock) is placed at each change of clock, except from a
falling-edge flop to a rising-edge one, which already gives half a period
of hold margin.

The last flop of a chain also drives ``scan_out`` in functional mode, so it
must have an asynchronous reset, or the pin is unknown after reset until the
flop is first written. It must not be a synchronizer's first stage either.
Of the chain's flops that qualify and share the domain of the chain's end,
the one nearest to the ``scan_out`` pin is moved to the end. The pin's
functional budget is short (the 5.7 ns output pad leaves about 1.5 ns in the
core), while the longer hop into the moved flop is timed only in shift. The
stitch step prints each chain's last flop and its distance from the pin.

The chains of placement run FX1 (the netlist with one release stage per
unit) are listed below.

.. table:: Scan chains, run FX1

   ====== ====== ======================================================
   Chain  Flops  Segments
   ====== ====== ======================================================
   0      3,665  fe_clk fall, spi_sck fall, fe_clk rise, spi_sck rise,
                 clk rise, with 3 lockup latches
   1      3,665  clk rise
   2      3,665  clk rise
   3      3,666  clk rise
   ====== ====== ======================================================

Their last flops, all with a reset, lie 804 to 1,820 um from their pins
(``u_sched.p1_length[10]``, ``u_vit.u_trace.low_select[10]``,
``u_vit.u_trace.low_select[28]`` and
``u_acq.g_engine[1].u_cordic.phase[0]``), and the placed functional slack
to ``scan_out`` is +0.048 ns to +0.214 ns with estimated wires.

``scan_en`` reaches every SCE pin through a buffer tree that placement
builds. The chain list is written to ``scan_chains.txt`` beside the placed
database. The chains are simulated in shift and capture by the scan
simulation of the own sign-off scripts (doc/own_checks.rst section 2).

7 Chip
======

The chip floorplan places the pads by instance name in the order of section
4, the corner cells, the bond pads 70 um outside the pads, and I/O fillers
in every gap, widest first. The north row is packed from the northwest
corner with its three 10 um fillers. The other rows spread their pads
evenly, so every supply pad has at least 20 um of filler on each side. The
core block stands in the middle, 50 um from the ring on each side. It is
read from a LEF abstract of the placed block until the block is routed. The
chip grid, seal ring and fill are not built yet.

8 Checks
========

``make check-floorplan`` reads the placed block and the flow settings and
fails on any of the following.

- Utilization of cells and macros over the core outside 45% to 60%.
- A macro count other than ten, an orientation other than R0 or MX, or a
  bank or survivor macro whose pin edge does not face its channel.
- A cell inside a macro's 10 um halo.
- A pin off its planned edge, or a north pin out of board order.
- Signal layers other than Metal2 to Metal5 in the settings.
- A chain that does not reach its ``scan_out``, ends on a synchronizer's
  first stage, or differs in length from another by more than four flops,
  a scan flop in no chain, or an SCE pin off the ``scan_en`` tree.
- With ``BANK_PIN_REGISTERS=1``, a bank with fewer than 64 read
  registers on its ``A_DOUT`` nets or fewer than 140 registers at its pins
  (buffers between are allowed), or a bank register more than 60 um from
  the centre of the pins it serves.

``make check-floorplan-selftest`` turns a bank to R90, moves ``fe_clk`` to
the south edge, puts ``scan_en`` in front of a macro, cuts chain 1 from its
port and moves one bank read register to the core's corner in a copy of
the database, and passes only when the check, with the bank register
check turned on, rejects that copy for each of the five.
