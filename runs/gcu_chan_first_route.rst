Channel partition: first detailed route
=======================================

The first run of the detailed route stage routed the partition with no
marker and then stopped while filling the rows::

    [INFO DRT-0199]   Number of violations = 0.
    [ERROR DPL-0050] No fillers found for LVTN.

The filler list held only the RVT ``FILLER`` and ``FILLERxp5``. The LVT
cells that repair had chosen (about 2% of the cells) sit in rows whose gaps
beside them need a filler of the same implant. The LVT fillers were added
to the list, and the stage filled 182,721 gaps.

The stage then reports on extracted wires. It saves the database first,
because the extraction drops the router's patches.

.. list-table:: Detailed route stage, SS setup and FF hold
   :header-rows: 1

   * - Run
     - Router markers
     - Fill
     - Setup WNS
     - Hold WNS
   * - RVT fillers only
     - 0
     - stopped
     - not reached
     - not reached
   * - RVT and LVT fillers
     - 0
     - every row
     - +120.4 ps
     - +8.3 ps

Both were made with ``make route-chan THREADS=6``. The detailed route took
6 s. The antenna check found no violation, as ASAP7 has no antenna rules.
