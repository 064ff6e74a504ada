===========================================
007 Slice signed off, top rebuilt and re-run
===========================================

Both levels were rebuilt from synthesis with the flow of commit ecb4e82: the
closing stage, port nets named as their ports, repair margins of 20% on slew
and 10% on load, the SRAM clock drivers and the tree's evening at the top, the
slices' clock-pin balance, and the RTL frozen at commit f08b7d4. Figures are at
SS with 5% OCV unless named otherwise.

Slice
=====

The flow read setup +119.4 ps at SS and hold +16.1 ps at FF, mean insertion
209.7 ps against the stated 210 ps, and no router violation; the closing stage
put in 972 hold buffers for 37 endpoints. The whole sign-off run (about 45
minutes beside the top's runs) ended in **SIGNOFF PASS psb_slice** with 27
checks passed and the figures in ``runs/signoff.csv``. The excerpt is
``runs/reports/psb_slice_007.txt``::

  slack       setup +116.5 ps at SS (scan_en into a clock gate), hold +15.3 ps
              at FF, shift setup +4,828 ps
  clocks      port skew 19.3 ps (at most 55.6), clock slew 41.3 ps at TT
  ir          VDD 0.667%, VSS 0.743% (at most 0.8%)
  power       51.24 mW, of it 40.52 mW in the SRAMs
  routing     0 violations, 0 opens, 0 shorts; drc and lvs pass
  gatesim     18 of 18, with the synthesized and the final netlists, from three
              random starts and all ones
  mutants, coverage, bench, crossings, equiv, rtl, structure: pass

Top
===

The flow read setup +16.8 ps at SS and hold +10.0 ps at FF; the detailed route
left 284 violations, which the closing stage's further route and repair took to
0 (setup +16.8 ps, hold +10.0 ps at its end). On this placement the slices'
clock pins already met the mean of the top's registers within half a buffer, so
no buffer went in front of them.

A try at buffering the 316 consumer load ports at the top, which pass straight
to the slices, overflowed global routing in the north strip (up to 224% near the
channels' north ends, GRT-0116) and was taken back (commit 262a0dd). The top's
layout on which the runs below were made is the one built before that try; its
intermediate databases in the build folder were redone by the try, and its
routed database, final layout and views were not.

The sign-off command ran every check but the DRC deck and the function group on
this top (25 minutes with six jobs; CI runs the function checks at every
landing). It passed 20 checks, among them slack (setup +26.7 ps at SS, hold
+6.1 ps at FF, 36 of 36 items), structure, crossings, equiv, rtl, lvs, routing,
ir (VDD 0.902%, VSS 0.972% against 2.2%), power (247.8 mW), exceptions,
constrained, sdc and levels, and failed three. The excerpt is
``runs/reports/psb_top_007.txt``::

  clocks      port skew 63.3 ps against 55.6 ps at SS on 20 registers of
              consumer 2's descriptor ring; clock slew 67.9 ps against 60 ps
              at TT on 14 pins of the gather's entries for slice 0
  electrical  one pin at 348.5 ps against the 320 ps slew limit at SS (a
              consumer 3 pop net); 494 consumer load ports with no buffer of
              their own at the top
  goals       no bench figures, since the function checks were left out

The port skew has the same cause as the flat skew below. The tree aims at a
clock slew of 60 ps, the limit itself, and routing took 14 pins past it. The
repairs' 20% slew margin took the seven pins of the runs/006 layout to one.

The project's own checks on the routed pair (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - slices' insertion 194.6 to 196.9 ps in their four places against the
       stated 210 ps (pass); flat insertion 489.2 ps at most (pass); skew
       112.7 ps against 100 ps (fail)
   * - flat timing, func
     - SS: setup +36.3 ps, hold +21.2 ps; FF: setup +253.5 ps, hold +9.9 ps
       (pass); against the cluster's 600 ps clock: input setup -158.5 ps and
       output hold -157.8 ps at SS, output hold -102.1 ps at FF (fail)
   * - flat timing, shift
     - SS: setup +496.5 ps, hold +21.2 ps; FF: setup +681.7 ps, hold +9.9 ps
       (pass)
   * - cell shares
     - hold buffers 6.39% of the slice's cell area and 9.14% of the top's, SLVT
       0.65% and 3.67% of cells (pass)
   * - floorplan figures
     - slice utilization 55.83% against 54% (fail); channels 9.68 to 10.11 um
       (pass)
   * - scan shift
     - 36 chains and 57,869 flops shifted and compared (pass)
   * - four-state
     - no control output unknown after reset, or after leaving shift under both
       resets (pass)

The self-tests of the own checks (``make own-selftest``) passed: each check
failed on its bad input.

A try at the top's clock slew
=============================

With the tree aimed at 50 ps of clock slew in place of 60, the rebuilt top read
setup -62.6 ps after repair at global route (against -17.7 ps at 60), its detailed
route left 898 violations, and the closing stage's further route 28 of them
(against 2 to 3 before). The run was stopped there as not converging, and the
setting was not committed; the clock slew stays open.
