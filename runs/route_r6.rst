=====================================
Run R6: placement regions (build/r6b)
=====================================

1 Cause and change
==================

Run R5 missed setup by 3.6 ns at sign-off, and most of the miss lay in the
``acq`` CORDIC engines. Their registers stood on both sides of bank 7, and
a bank row can only be crossed north to south around its ends, because the
macro blocks Metal2 to Metal4 and Metal5 runs east to west. The bank read
registers were spread over up to 1,000 um, so the bank clock leaves were
long and their slew reached 0.69 ns.

Run R6 keeps the RTL (83bddc5) and changes placement only
(flow/bbrx_core/regions.tcl, doc/floorplan.rst section 3.1):

- The read-data and port registers of each bank are held to a 40 um strip
  along its pin edge during global placement.
- Every cell of ``acq``, found by its nearest named register, is held to
  channel B east of x = 800 um.
- The south band is 380 um instead of 480 um, which gives each channel
  526 um.

2 Results
=========

Figures are the flow's own, at the slow corner with 5% derates, as in the
run table. Hold is the worse of the slow and fast corners.

.. table:: R5 and R6 by stage

   ===================== ============ ============ ============ ============
   Stage                 R5 WNS ns    R6 WNS ns    R5 hold ns   R6 hold ns
   ===================== ============ ============ ============ ============
   placement, repaired   -0.733       -0.305       -0.703       -0.703
   clock tree            -0.570       -0.872       +0.017       +0.018
   global route, before  -4.644       -8.274       -0.558       -1.644
   global route, after   -2.359       -1.696       -0.728       -1.340
   extracted, routed     -3.832       -2.341       -0.520       -1.590
   ===================== ============ ============ ============ ============

The detailed route of R6 ended with no violation after 22 passes (68
minutes at 8 threads), and R6 was finished from that route (route_first.odb)
for the extracted figures. Its antenna round was stopped once the extracted
timing was known, so R6 has no GDS, views or sign-off run. Setup TNS at the
slow corner is -1,036.9 ns against -250.8 ns on R5, and the failing
endpoints counted by unit, from a ``report_checks`` of every failing
endpoint on each extracted database at the slow corner
(build/r6b/endpoints_setup.rpt and endpoints_setup_r5.rpt), are listed
below.

.. table:: Failing setup endpoints at the slow corner, extracted

   ============ ====== ======
   Unit         R5     R6
   ============ ====== ======
   acq          202    466
   sched        19     267
   xbar         46     236
   fe_rx        0      190
   eq           52     118
   fft          8      56
   vit          53     48
   deint        6      44
   ring_mux     1      34
   other        91     263
   All          478    1,722
   ============ ====== ======

R6 therefore does not replace R5. Holding ``acq`` in one place shortened its
worst path but packed it to 73% and pushed ``sched``, the unit that talks to
every other, into the south band, away from ``fe_rx`` and the crossbar. The
next floorplan needs a place for every large unit, laid out by the data flow
from ``fe_rx`` to ``host_tx``, and a placer setting that converges with
several regions.

Global placement ended with 4.45 m of half-perimeter wire against 4.08 m
on R5, 9% more with the regions and the shorter south band. Global
routing had no overflow. The worst setup path at global route is now in
``eq``::

   Endpoint: u_eq.u_cmul.first_hh[12]$_DFF_P_        -1.696   slack (VIOLATED)
   Endpoint: u_spi_regs.u_target.wr_data[1]$_DFFE_PN0P_  -1.082
   Endpoint: host_last (output port clocked by host_clk) -0.997

Pushed out of channel B, ``eq``'s complex multiplier moved north and now
lies on both sides of bank 0, ``fe_rx`` moved to the east half of channel A,
and ``spi_regs`` to the south-east corner. The clock latency of ``fe_clk``
rose from 0.83 to 2.90 ns and that of ``spi_sck`` from 0.96 to 1.85 ns. The
worst hold paths are scan shift paths and bank-port paths between clock
branches (``u_xbar.g_bank[3].u_bank_port.bank_req_q[39]`` to ``req[46]``,
-1.340 ns at the fast corner). Hold repair at global route works with
placement parasitics and did not see them.

3 What failed
=============

- With a region for ``vit`` or for ``sched`` as well as ``acq``, the global
  placer diverged (GPL-0307), also with a smaller ``-max_phi_coef`` and with
  ``-disable_revert_if_diverge``. Only ``acq`` has a unit region.
- A region that held registers only (trial in build/r6) doubled the placed
  wire length, to 8.57 m, because the logic between them stayed outside.
- The detailed placer crashed (signal 11 in ``checkPadding``) on a group
  that still named a tie cell removed by the tie merge. The regions are
  therefore removed right after global placement.
