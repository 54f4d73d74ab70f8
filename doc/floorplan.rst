Floorplan
=========

The image is placed with regions for its large units, so that each zone matcher keeps its roads, hit maps and best-three logic within one quarter of the die, and the link receivers stay beside the input banks. nextpnr takes the regions from ``flow/floorplan.py``, which ``flow/pnr.sh`` runs before placement with the table of ``constraints/floorplan.csv``. The grid below is that of nextpnr, with column x from 2 to 124 and row y from 2 (top edge) to 93, and rows 10, 22, 34, 46, 58, 70 and 82 hold the block RAMs and multipliers.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Region
     - Columns
     - Rows
     - Cells
   * - ``zone0`` to ``zone3``
     - 2 to 52, 40 to 91
     - 2 to 50, 42 to 93
     - one zone matcher each (zone 0 top left, 1 top right, 2 bottom left, 3 bottom right), with its own copy of the converter output registers
   * - ``cancel``
     - 26 to 66
     - 26 to 70
     - ghost cancellation, in the middle of the four matchers
   * - ``links``
     - 88 to 124
     - 2 to 93
     - the five link receivers and alignment buffers, beside banks 2 and 3
   * - ``convert``
     - 70 to 124
     - 2 to 93
     - the stub converters and their angle tables, between the links and the matchers
   * - ``sram_a``
     - 2 to 124
     - 2 to 16
     - the SRAM A port of the Pt lookup, under banks 0 and 1
   * - ``sram_b``
     - 2 to 20
     - 2 to 93
     - the SRAM B port of the Pt lookup, beside banks 6 and 7
   * - ``tx_launch``
     - 2 to 12
     - 17 to 21
     - the launch decode's word and sample clock samplers of the marker toggle, the sample history and its pattern with the first control synchronizer, around the copy and sampler placed by site in X6 and X7 of row 20. The marker toggle itself is left out, because the strict legalisation of nextpnr 0.11.1 did not end on seed 7 with that flip-flop, fed by its own LUT, held in the region. Without it the legalisation still did not end on seed 19 of the bring-up image
   * - ``sram_control``
     - 2 to 40
     - 2 to 21
     - the target side of the sram domain's register bridge and the SRAM registers and maintenance, in the corner of the two SRAM ports
   * - ``tx_transfer``
     - 64 to 71
     - 23 to 29
     - the crossing number of the output link, its valid bit and their word clock samples, which the marker to word bound of 1.49 ns keeps within a few tiles of each other

nextpnr does not time a path between two clocks, so a short crossing bound binds the placer only through a region or a site. The ``tx_transfer`` box lies where the placer put the transmitter on every seed of the bring-up image. ``tx_launch`` keeps the 280 MHz sample domain beside its sampler, which the full image of fae3f63 spread over 75 to 81 columns, and ``sram_control`` keeps the register decode of the sram domain beside the bridge that feeds it, which the same image placed 60 columns apart (``runs/full_fae3f63/README.md``). Every other cell is free. The SRAM read registers and the launch decode of the output link are placed by site name (Clock and reset plan), and the I/O cells by the pin plan. The zone regions overlap by about ten columns and rows, because a table with disjoint quadrants did not converge in the static placer at the image's fill (``runs/floorplan_6a0b9ec/README.md``).

Cell assignment
---------------

A cell belongs to the region whose pattern matches its hierarchical name, or the name of a net it drives. Cells that synthesis renamed carry no hierarchy, and they take the region of most of their neighbours on nets of up to 32 loads. Every cell of one carry chain or LUT RAM takes the region of most of its cells, because nextpnr places such a chain as one cluster. The script prints the LUTs of each region against its capacity, and the count of free cells.

``placement_seed7.png`` of ``runs/floorplan_6a0b9ec`` shows the placement of the full image in these regions, one colour per top-level instance.
