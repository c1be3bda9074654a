=====================
Drohobych-BBRX chip
=====================

1 Design
========

The chip ``bbrx_chip`` is the core block ``bbrx_core`` in the middle of a
ring of 64 pads, each with its own 70 um bond pad. Between the pads and the
block runs a channel about 50 um wide on every side. It holds the chip's
supply ring on TopMetal1 and TopMetal2, a few rows of standard cell sites for
antenna diodes, and the signal routes from the pads to the block on Metal2 to
Metal5. TopMetal2 straps cross the block and join its TopMetal1 supply pins.
A seal ring from the kit surrounds the die, and density fill is added to the
GDS inside it.

The die is 3,070 um by 2,676 um. Its width follows from the north pad row and
its height from the block (doc/floorplan.rst section 2). Figures in this
document come from run C1 (runs/chip_first.rst) unless another run is named.

2 Pad ring
==========

The pads are the kit's 80 um by 180 um I/O cells, placed by instance name in
the order of ``flow/common/padring.tcl``. The north row carries the front-end
and host buses in the previous board's order from the northwest corner, packed
between the corner cells. The other rows spread their pads evenly. Every gap
is filled with I/O fillers, widest first, so the pad rails run unbroken round
the die. Each supply pad has a filler on both sides, because the kit's supply
pads break its rules where they abut another pad. A 70 um bond pad lies
outside each pad, abutting its ``pad`` pin, and carries the chip port.

The ring cells are listed below.

.. table:: Pad ring cells

   ======================= ======= ==========================================
   Cell                    Count   Use
   ======================= ======= ==========================================
   sg13g2_IOPadIn          26      inputs
   sg13g2_IOPadOut16mA     12      host port outputs and ``host_clk``
   sg13g2_IOPadOut4mA      6       ``spi_miso``, ``irq``, ``scan_out[3:0]``
   sg13g2_IOPadVdd         6       core supply
   sg13g2_IOPadVss         6       core ground
   sg13g2_IOPadIOVdd       4       pad supply
   sg13g2_IOPadIOVss       4       pad ground
   sg13g2_Corner           4       corners
   sg13g2_Filler*          187     1 um to 50 um fillers
   bondpad_70x70           64      one per pad
   ======================= ======= ==========================================

The pad cells carry VDD and VSS on TopMetal1 rails 2 um to 40 um from their
inner edge, and IOVDD and IOVSS further out. Abutment joins these rails
round the die, so every pad, not only the twelve core supply pads, can feed
the chip's supply ring.

3 Channel and supply ring
=========================

The supply ring is a pair of 10 um rings, VDD outside and VSS inside, drawn
on TopMetal1 on the west and east sides and TopMetal2 on the north and south
sides. pdngen straps the VSS ring to the VSS rail of all 64 pads and the
VDD ring to the VDD rail of the 58 pads that are not VDD pads, on TopMetal2.
The six VDD pads
get no strap, since their TopMetal2 obstruction covers their rail, so they
feed the ring through the abutted rails and the straps of their neighbours.
The rows for the antenna diodes start 4 um inside the ring, and no row lies
outside it, so every row's Metal1 rails cross the ring's TopMetal1 sides and
are joined to them by via stacks.

The west channel is divided as listed below. The other channels differ by
less than 0.2 um.

.. table:: West channel

   ============================================ ==========
   Item                                         Width
   ============================================ ==========
   Pad inner edge to the VDD ring               6.20 um
   VDD ring                                     10.00 um
   Ring spacing                                 5.00 um
   VSS ring                                     10.00 um
   VSS ring to the rows                         4.00 um
   Rows for antenna diodes                      13.08 um
   Row cut around the block                     2.00 um
   Channel                                      50.28 um
   ============================================ ==========

The rows are cut 2 um from the block because the block's abstract blocks
Metal1 0.5 um beyond its outline. The 10 um ring width follows the straps of
section 4, and the spacing is the kit's TopMetal2 spacing for wide metal.

4 Grid over the core block
==========================

The block's supply pins are its own TopMetal1 straps, 4 um wide at 50 um
pitch for each net, running the full height of the block. The chip adds
TopMetal2 straps across the block, 10 um wide at 75 um pitch for each net,
from one side of the ring to the other. A macro grid on the block instance
adds only the TopVia2 arrays where a strap crosses a block pin of its net.
The grid is listed below.

.. table:: Chip grid

   ============ ================================== ===============================
   Layer        Shape                              Joined to
   ============ ================================== ===============================
   TopMetal1    ring west and east, 10 um          pad rails, TopMetal2, rows
   TopMetal2    ring north and south, 10 um        pad rails, TopMetal1
   TopMetal2    26 straps each net, 10 um, 75 um   ring, block pins (TopVia2)
   Metal1       0.44 um rails on the diode rows    ring TopMetal1 sides
   ============ ================================== ===============================

A strap runs about 2,400 um between the ring's sides and is fed from both
ends, so with TopMetal2 at 0.0145 ohm per square it measures 3.5 ohm, and a
current J drawn evenly along it drops by J x 3.5 ohm / 8 at its middle. The
block's current I is shared by 26 straps on each net, so each 100 mA that
the block draws costs 1.7 mV on each rail in the straps. The chip's limit of
1% of 1.2 V on each net is therefore reached by the straps alone near
720 mA, and the ring, fed from 58 or more pads on each net, adds little. A
strap end carries I / 52, far below the 160 mA that TopMetal2 allows for
10 um. These are hand figures, since the static IR drop has not been
analysed.

5 Antenna diodes and routing
============================

OpenROAD's abstract of the block and the kit's pad views carry no antenna
figures, so no repair would see the nets between them. One
``sg13g2_antennanp`` is placed beside each block input, just outside the
block edge that holds the pin, and one beside each pad input that the block
drives, in the row nearest the pad. That gives 44 diodes: 26 block inputs and
18 pad inputs. ``detailed_placement`` then legalizes them.

For the antenna checks, the chip reads a run-time copy of the block's LEF in
which every signal input has a gate area of 0.0975 um2, the smallest gate of
the cell library (``scripts/lef_gate_area.py``). Without that, the checker
finds no gate on these nets and has nothing to judge.

The bond pad nets are marked special, since a bond pad abuts its pad's pin
and needs no wire. The 44 nets between pads and block are routed on Metal2
to Metal5 and come out as listed below (run C1).

.. table:: Chip routing

   ============================ ==========
   Item                         Value
   ============================ ==========
   Nets routed                  44
   Wire length                  2,258 um
   Metal2                       1,859 um
   Metal3                       328 um
   Metal4                       72 um
   Vias                         186
   Router violations            0
   Antenna violations           0
   ============================ ==========

6 Seal ring and fill
====================

The seal ring is the kit's, made by its ``sealring.py`` at run time for the
die size and copied flat into the chip's top cell. It lies between 25 um and
36.4 um from the die edge, inside the 70 um band outside the bond pads. Note
that the script takes the die's height as its width argument.

Fill is drawn by ``scripts/chip_fill.py`` in 250 um tiles. The kit's filler
works on the whole die at once and derives its Activ keep-out from every
device layer, which is slow at this size, so it was not used. Fill of
neighbouring tiles is not spaced against each other, so each tile keeps its
fill 0.3 um inside its edges. All fill lies inside the seal ring and outside
the pads, bond pads and corner cells. Metal fill keeps its spacing from every
shape of its own layer, inside the cells too. Activ and GatPoly fill stay
1.1 um clear of every cell outline, so they never meet a device layer. While
the block is an abstract, its whole outline counts as a cell. Once its GDS is
merged, its own cells and macros count instead, so its halos and channels can
take Activ and GatPoly fill. The fill shapes are listed below.

.. table:: Fill shapes

   ===================== ============================ ============== ===============
   Layer                 Shape                        Pitch          Space to layer
   ===================== ============================ ============== ===============
   Metal1, Metal3 to     3.5 um squares               5.0 um         0.5 um
   Metal5
   Metal1, Metal3 to     1.0 um squares, in the rest  1.42 um        0.5 um
   Metal5
   Metal2                pieces of the free area,     5.42 um cells  0.5 um
                         1 um to 5 um wide
   TopMetal1, TopMetal2  5 um by 10 um                8.05 by 13.05  3.05 um
   Activ                 3.4 um squares               5.0 by 6.9     1.1 um
   GatPoly               4.2 um by 1.3 um, 1.1 um     5.0 by 6.9     1.1 um
                         above each Activ square
   ===================== ============================ ============== ===============

The large squares follow one grid from the die's origin. The small squares
take a grid of their own in each gap, so that narrow gaps between routed
wires get fill too.

Metal2 gets cut fill, pieces of its free area, instead of squares. The
block's Metal2 routing runs mostly upright on the 0.48 um track pitch and
leaves narrow upright gaps, where 1 um squares at 1.42 um pitch added only
10.8% of the block's area (own measurement on run R5's chip), and the die
stayed below the Metal2 density limits. The free
area of a tile, 0.5 um clear of Metal2, is cut into rows by 0.42 um bands on
a 5.42 um grid from the die's origin. Only rows still wider than 5 um are
cut into columns on the same grid, so that a gap between routes keeps its
full width. An opening (shrink and grow by 0.5 um) then removes every part
narrower than 1 um. Each piece therefore lies within a 5 um by 5 um cell,
which is the kit's largest fill width, and open areas get 5 um squares at
5.42 um pitch. Pieces cut by the seal ring's bevelled corners are dropped,
since they are not rectilinear.

An opening can leave two pieces closer than the 0.42 um fill space where a
narrow neck joined them, and squares of two gaps that touch at a corner can
come just as close. The script drops every fill shape closer than 0.42 um to
another one or narrower than 1 um afterwards (3,179 shapes on run R5's
chip, 3,153 of them on Metal2). The shapes are on the kit's filler datatype
(22) and copied flat into the top cell. The fill of run R5's chip takes
8.4 minutes on one thread and 1.5 GB.

In run C1, with the block as an abstract, fill added 4.1% of the die to
Activ, 1.5% to GatPoly, 6.0% to 6.7% to each of Metal1 to Metal5, 4.6% to
TopMetal1 and 11.4% to TopMetal2. Inside the block, metal fill can only be
placed once the block's own GDS is merged. Until then the density rules
cannot pass, because more than half of the die is the abstract, which adds
almost no drawn shape.

With run R5's routed block merged, the die has the densities listed below.
The figures are those of the kit's density deck in two sign-off DRC runs of
the chip, with square fill on Metal2 (build/signoff/chip_drc3) and with cut
fill (build/fill_drc).

.. table:: Global density of run R5's chip

   ============ ============= ============= ==============
   Layer        Square fill   Cut fill      Limit
   ============ ============= ============= ==============
   Activ        36.79%        36.79%        35% to 55%
   GatPoly      15.01%        15.01%        at least 15%
   Metal1       40.16%        40.16%        35% to 60%
   Metal2       29.58%        41.99%        35% to 60%
   Metal3       45.43%        45.43%        35% to 60%
   Metal4       51.16%        51.16%        35% to 60%
   Metal5       51.55%        51.55%        35% to 60%
   TopMetal1    44.73%        44.73%        25% to 70%
   TopMetal2    44.27%        44.27%        25% to 70%
   ============ ============= ============= ==============

With cut fill the deck finds no 800 um window outside 25% to 75% on
Metal1 to Metal5. The sparsest Metal2 window lies over the block, at 32.3% against
24.0% with square fill, in an own measurement on a 20 um map of the same GDS
that reads about 1.1 points below the deck's global figures. Note that
GatPoly lies only 0.01 points above its limit, so a change to the cell
outlines or to the Activ and GatPoly fill needs a new check.

7 GDS
=====

``scripts/chip_gds.py`` reads the routed DEF with the kit's layer map. Every
cell is first drawn from its LEF and then replaced by its layout: the kit's
standard cell and I/O GDS, the bond pad's GDS from the flow's platform for
this kit (the layout of the bond pad LEF that the floorplan places) and the
block's routed GDS.
While the block's GDS does not exist, the block keeps its abstract (pins on
their layers, obstructions on the LEF obstruction datatype) and the script
says so. The seal ring is added, then the fill, and the result is
``final.gds``.

8 Checks
========

``make check-chip`` reads the routed chip and fails on any of the following.

- A pad row whose pads are not in the order of ``padring.tcl``, which for
  the north row is the board order.
- A supply pad next to anything but an I/O filler.
- A pad without a bond pad.
- A block input, or a pad input that the block drives, without an antenna
  diode.
- A signal wire on a layer outside Metal2 to Metal5.

``make check-chip-selftest`` swaps the first two north pads, removes the
filler west of the north supply pair, the bond pad of ``irq`` and the diode on
the block's ``clk`` input, and adds a net with a TopMetal1 wire, all in a copy
of the database. It passes only when the check reports each of the five.

9 Build
=======

The chip stages are run from the Makefile as listed below. Each stage saves
its database in the chip folder (``CHIP=``, by default build/bbrx_chip).

.. table:: Chip targets

   ========================== ====================================== ===================
   Target                     Stage                                  Result
   ========================== ====================================== ===================
   ``make chip-floorplan``    pads, fillers, bond pads, block, rows  floorplan.odb
   ``make chip-pdn``          supply ring and grid                   pdn.odb
   ``make chip-route``        antenna diodes, routing                route.odb
   ``make chip``              checks, views, seal ring, GDS, fill    final.odb, final.gds
   ``make check-chip``        pad ring and routing check             check_chip.log
   ========================== ====================================== ===================

Run C1 took about half a minute from netlist to filled GDS.
