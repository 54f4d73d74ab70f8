Zone matcher
============

``zone_matcher`` finds the best three roads of one theta zone in a crossing and picks the stubs of each, as defined in the Hit maps, Roads, Best road per key and neighbour suppression, Best three per zone and Stub selection sections of the algorithm. Four instances serve the sector, one per zone, and all four read the same 15 converted stubs.

The 128 keys of the zone are evaluated in three blocks of 43 keys, one block per core cycle, so the road logic exists once for 44 units and is used three times per crossing. Unit ``j`` of block ``b`` evaluates key ``43*b + j`` for every pattern. Unit 43 repeats the first key of the next block, because the neighbour suppression of key ``43*b + 42`` needs it in the same cycle. Keys 128 and 129 of the last block read as empty roads.

Parameters and ports
--------------------

==================  ========  ==========================================================
Name                Default   Use
==================  ========  ==========================================================
``ZONE``            0         zone 0 to 3, selects the zone bit of the stubs and the ``zone`` field
``NUM_PATTERNS``    10        patterns 0 to ``NUM_PATTERNS`` − 1 of ``patterns_pkg``, 1 to 11
``LATENCY``         12        localparam, core cycles from ``in_strobe`` to ``out_strobe``
==================  ========  ==========================================================

=================  ====  ================  ===========================================================
Port               Dir   Width             Function
=================  ====  ================  ===========================================================
``clk``            in    1                 core clock
``rst``            in    1                 core reset, clears the strobe pipeline and marks every stage idle
``in_strobe``      in    1                 crossing bus strobe
``in_bx``          in    12                crossing of the stubs
``in_stubs``       in    15 ``cstub_t``    link 0 slot 0 in element 0, link ``l`` slot ``n`` in ``3*l + n``
``out_strobe``     out   1                 crossing bus strobe
``out_bx``         out   12                ``in_bx`` of the crossing
``out_cands``      out   3 ``cand_t``      candidate 0, the best, in element 0; a missing candidate is zero
=================  ====  ================  ===========================================================

A stub takes part when its valid bit and its bit ``ZONE`` of the zone mask are both set. Station 1 is links 0 and 1, stations 2 to 4 are links 2 to 4. The stub identifier of a chosen stub is copied from the ``sid`` field, and a tie in distance goes to the stub in the lower element of ``in_stubs``. With the identifiers of the algorithm (link 1 slots numbered 4 to 6) this is the lowest ``sid``, as required.

The outputs change only at the end of the cycle before ``out_strobe`` and hold for the two cycles after it. ``out_strobe`` is masked while ``rst`` is high, so no strobe leaves in the cycle that ``rst`` is high or in the first cycle after it falls. The block tags that travel with the data are reset to idle, so a crossing cut by a reset never reaches the running best three of the crossing that follows, even when that one is strobed in the first cycle after a reset of one cycle.

Pipeline
--------

Cycle 0 is the strobe cycle. The stubs are read in cycles 0 and 1. Block ``b`` goes through the road stages in cycles ``b`` to ``b + 5``. The best three are merged so that place ``n`` of every list closes ``n`` cycles after place 0, which matches the stub selection taking one candidate per cycle.

===========  ===============================================================================
Cycle        Work
===========  ===============================================================================
b            hit map window of the block, bins ``43*b − 16`` to ``43*b + 59`` for station 1
b + 1        window OR of every road of the 44 units, station count thresholds per pattern
b + 2        best pattern per unit, as a six-bit score ``{count − 1, priority}``
b + 3        neighbour suppression; one sorted pair per group of four keys
b + 4 ...    groups of four pairs merged into three lists of three, place ``n`` in cycle b + 4 + n
b + 5 ...    the three lists merged with the best three of the earlier blocks, place ``n`` in
             cycle b + 5 + n
8, 9, 10     candidate 0, 1, 2: offset and distance of every stub from its window
9, 10, 11    candidate 0, 1, 2: nearest stub per station
11           the three candidates loaded into the output register
12           ``out_strobe``
===========  ===============================================================================

The hit map window of block 0 is decoded from the bins directly. The positions of the stubs in the windows of blocks 1 and 2 are subtracted in cycle 0 and held, so no adder sits in front of the map. A stub is decoded as a four-bit row in two's complement and a three-bit column of the window, which covers positions −16 to 63 relative to the first key of the block.

A score is zero for an empty road, so comparisons of scores give the order of the algorithm directly: a higher count first, then a higher priority, which is unique per pattern. The pattern of a candidate is recovered from the priority in its score. Neighbour suppression keeps key ``k`` when its score is above that of ``k − 1`` and not below that of ``k + 1``. The left neighbour of the first key of a block is a register loaded with the last key of the block when another block of the same crossing follows, and with zero otherwise, so the comparison for block 0 needs no multiplexer in front of its carry chain. Two neighbours can never both survive, so a group of four keys holds at most one survivor in each half. Each half is an AND-OR of its two keys under their survivor flags, and the two halves are ordered by comparisons of the raw scores of keys 0 and 2, 0 and 3, and 1 and 3, made in parallel with the suppression. Keys 1 and 2 are neighbours and need no comparison.

A merge of four sorted lists (``match_merge``) orders the four heads in its first cycle, one carry chain for each pair, and keeps the winner, runner and third head as one-hot selections. In the second cycle the second of every list is compared with the runner head, with the third head and with the other seconds, and the winner's second against the runner head gives the second place. The third place follows in the third cycle. When the winner list gave both places, its third meets the runner head. Otherwise the best of the two seconds and the third head is chosen from comparisons held since the second cycle, so only one carry chain and a selection remain for that cycle. Lower lists hold lower keys and win ties. Every comparison is a single carry chain on the six score bits, with the tie bit of the list order placed below the score of one side only, so no inverter or multiplexer sits in front of the chain. The octet merges take pairs, whose third entry is always empty, and the parameter ``THIRDS`` of ``match_merge`` removes that comparison for them. Their second cycle has not limited the clock in any run, so they select the winner's and the runner's second before comparing, and four carry chains replace fourteen: the winner's second against the runner head, the third head and the runner's second, and the runner's second against the third head. The running merge compares every second before the selection, because its second cycle is close to the clock period. It takes the best three of the earlier blocks as its first list and is cleared after the last block.

The stub selection keeps the stubs of the zone in three registers loaded in cycles 1, 4 and 7. In the first of its two cycles it computes, for every stub of a station, the offset of its bin from the key, whether the offset lies in the window of the pattern, and the distance from the window centre, all modulo the range that a stub in the window can reach. The valid bit of the candidate enters the window test, and the rank and pattern of the record are cleared there for an empty candidate, so the second cycle needs no gating. In the second cycle one comparison per pair of stubs of a station gives the nearest stub in the window, the lower element winning a tie.

Resources and timing
--------------------

One matcher was timed alone with ``flow/ooc.sh zone_matcher 160`` (runs ``zm_a5`` and ``zm_p11_a5`` of the out-of-context run record of the unit), reading ``rtl/pkg/tf_pkg.sv``, ``rtl/pkg/patterns_pkg.sv`` and the five files of the unit. The parameter ``NUM_PATTERNS`` is set by adding ``-G NUM_PATTERNS=11`` in front of the file list.

================  ============  ==========  ==================  =======
``NUM_PATTERNS``  TRELLIS_COMB  TRELLIS_FF  Fmax, MHz (seed 1)  LATENCY
================  ============  ==========  ==================  =======
10                10,656        5,521       147.0               12
11                11,337        5,657       146.0               12
================  ============  ==========  ==================  =======

Seeds 2, 3 and 4 of the same netlists route at 148.4, 144.0 and 145.5 MHz with 10 patterns and at 142.1, 145.5 and 145.7 MHz with 11, and seeds 5 and 6 of the 10-pattern netlist at 141.6 and 147.3 MHz. TRELLIS_COMB counts every LUT4, the two of each CCU2C carry cell included. Neither build meets the 160 MHz target, which stays open. About 70% of each critical path is routing (4.71 of 6.80 ns in the 10-pattern run), and three stages limit the clock. The ordering of the pairs and the first cycle of the running merge into the head of the stub selection each keep a carry chain and four or five LUT levels after mapping, and the count thresholds of the roads come out with seven LUT levels behind the hit map, where the window OR and the threshold need three.

The four matchers use about 42,600 logic cells against the estimate of 22,000 (5,500 each). By the names of the nets that the cells drive, the roads with their hit maps take 5,685 cells of the 10-pattern matcher, the suppression and best three 3,168, and the stub selection with the output 1,803. These figures count a CCU2C as two cells and add four cells for each of the 255 carry chains, because nextpnr packs a chain with a feed-in cell for its constant carry input and a feed-out cell for the carry output of its last cell, which is never used. Of the flip-flops, 1,035 per matcher hold the stubs of the zone for the stub selection, 1,320 the count thresholds of the roads and 472 the two copies of the hit map.

Verification
------------

The unit bench ``tb/unit/zone_matcher_tb`` drives the four matchers with ``stubs.txt`` of the model and compares every candidate with ``zones.txt``, together with the latency, the hold of the outputs over the three cycles of a crossing and the absence of a strobe while ``rst`` is high and in the cycle after. It runs the mixed set in steady, gapped and reset schedules, the average and burst sets, and the directed cases of ``tests/cases/unit``, once built with 10 patterns and once with 11. After the changes of ``zm_a5``, ``python3 tests/run_tests.py --short --only 'zone_matcher' --jobs 1 --compile-jobs 3`` (with a build folder outside the checkout) passed both builds, each of the eight instances with 11,957 crossings compared and no mismatch, together with the check that the bench sees one changed word in ``zones.txt``. The lint of the full image (``verilator --lint-only -Wall`` over ``rtl/files.f``, as the test runner calls it) passed on the same checkout.
