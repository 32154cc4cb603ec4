Runs
====

Each row is one run of the flow or the bench that decided something. Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the specification's uncertainty. Figures from synthesis and placement use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS gen / port (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells / area (um2)
   * - `r01 <r01_synthesis.rst>`_
     - 4416d6e
     - synthesis, ``HEADER_BYTES`` 64, 96, 128
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 93,988 / 96,343 / 96,416 cells
   * - `r02 <r02_first_bench.rst>`_
     - 4416d6e, 63a7fcc
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 of 11 runs, then 11 of 11
   * - `r03 <r03_first_layout.rst>`_
     - d7790be
     - global route
     - +28.7 (both clocks, after the trees)
     - 0
     - +9.4
     - 0
     - not routed
     - 21,907 hold buffers added
