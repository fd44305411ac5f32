.. ===========================================================================
.. rtl_freeze.rst : cell area and die sizes at RTL freeze
.. ===========================================================================

================================
Run record: RTL freeze
================================

The RTL was frozen at commit b651d68 (one ``res_ready`` per multiplier),
after the benches reached 90% of lines and branches (``signoff run
--only coverage``: pass at every level) and caught the drawn mutants (two
survivors in the tile draw, which no tile input can reach; none in the
partitions). The cell area of the third placement run (``place-3``) and the
die that the utilization targets give are listed in the following table.
Utilization is standard-cell area over core area less macro area, taps left
out.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area
     - Macro area
     - Target
     - Die
     - Utilization
   * - bconv_lane
     - 22,044
     - 3,202 um2
     - 702 um2
     - 54%
     - 99.792 x 69.120 um
     - 53.2%
   * - bconv_xpose
     - 14,316
     - 1,538 um2
     - 5,618 um2
     - 46%
     - 68.688 x 133.920 um
     - 45.7%
   * - bconv_tile
     - 13,035 own
     - 1,659 um2
     - 36,789 um2 (the partitions)
     - channels of at most 12 um
     - 299.160 x 149.580 um
     - 22.2% of the channels

The lane's height (69.12 um) is fixed so that two lanes and the south
channel give a tile twice as wide as tall; its width then follows from the
54% target. The transpose partition is as tall as the two lanes, and its
width follows from the 46% target. Four lanes, the transpose partition and
the top's own cells come to 115,527 placed cells and 24 SRAMs.

After freeze an RTL change needs a reason from a report, a review or a
failing test.
