.. ===========================================================================
.. lane_multipliers.rst : choice of the lane's product multipliers
.. ===========================================================================

=====================================
Run record: lane multipliers
=====================================

The lane was synthesised at full size with one and with two product
multipliers (``LANE_MULTIPLIERS``), through the project's ORFS synthesis
(``make synth-bconv_lane``, ASAP7, SS corner, LVT first) on the first complete
lane RTL. The plan sets M to the value whose cell count is nearest the
lane's estimate of 24,000 cells.

The counts are given in the following table.

====  ===========  ===============  ===================================
M     Cells        Cell area        Lane period at S = 16, T = 24
====  ===========  ===============  ===================================
1     22,008       3,654 um2        400 cycles (100 per tile coefficient)
2     37,198       5,541 um2        200 cycles (50 per tile coefficient)
====  ===========  ===============  ===================================

One multiplier is 2,000 cells under the estimate and two are 13,200 over, so
M = 1 was chosen and set in ``bconv_pkg``. Each multiplier pipeline is about
9,500 cells at M = 2, the register file about 7,100 and the modulus
descriptors about 6,500 (yosys count of the same RTL with ABC's delay script).

The sustained workload then takes 400 cycles per coefficient in a lane and
100 in the tile. The locked goal on ``bench_cycles_per_coefficient`` (at most
51) was written for two multipliers, so it cannot be met with the chosen M;
it stands in ``signoff/pending`` with this reason.
