East column width of rdc_cluster
================================

With the planned 100 um east column, the trial global route of the placed top
gave 25,987 overflows, concentrated over the tracks next to the column, where
the vertical buses between the north band (register bus, capture data) and the
four tracks did not fit. The column was widened to 200 um. The same run also
cut the ``func`` budget on the scan ports, which had shown violations that
only the shift mode should time, so the effect of each change was not
separated.

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 um column
     - 200 um column
   * - global-route overflow
     - 25,987
     - 0
   * - WNS (ns)
     - not read
     - +0.393

This departs from the plan. Putting the capture track select in the east
column, so that only one capture bus goes north, would let the column narrow
again and has not been tried.
