Model and event generator
=========================

The C++17 model in ``model/`` implements the track-finding function of the algorithm chapter bit for bit, together with the link frames of the link format and the files of the model files chapter. One program, ``tfmodel``, writes the committed block RAM tables, the Pt table, the stimulus and expected output of generated events, and the expected output of any link file. The RTL is compared with these files on every crossing.

Building
--------

``make -C model`` builds ``build/model/tfmodel`` with ``g++ -std=c++17 -O2 -Wall -Wextra -Werror -ffp-contract=off``. Fused multiply-add is disabled so that the generator draws the same events from a seed on every host. The program needs only the C++ standard library, and the self-check needs ``python3`` with its standard library.

=====================  ==========================================================================
Target                 Action
=====================  ==========================================================================
``all``                builds ``build/model/tfmodel``
``tables``             rewrites ``rtl/tables/`` and ``rtl/pkg/patterns_pkg.sv``
``check-tables``       regenerates the tables into ``build/model/check/`` and fails on any difference from the committed copies
``pttable``            writes ``build/model/pt_table.hex``
``stimulus``           writes the three standard stimulus sets below
``figures``            makes the efficiency and ghost figures of this chapter
``selfcheck``          runs every link file of ``tests/cases/model/`` and compares the tracks with the expectations written into it
=====================  ==========================================================================

``check-tables`` takes ``TABLES_DIR`` and ``PACKAGE`` on the make command line, so it can be pointed at a damaged copy to see it fail.

The sources are split by stage, and the number of patterns is a run-time value, so a model of 11 patterns needs no change to the code.

========================  ==========================================================================
File                      Content
========================  ==========================================================================
``tf.h``, ``packing.cc``  records of the ``tf_pkg`` structures and their packing
``tables.cc``             patterns, angle tables, compression tables, Pt word and the table writers
``link.cc``               input and output frames, CRC-8, frame checks
``convert.cc``            stub to angle conversion
``zone.cc``               hit maps, roads, neighbour suppression, best three, stub selection
``ghost.cc``              ghost cancellation and best three
``track.cc``              track builder and Pt address
``crossing.cc``           one crossing through every stage
``files.cc``              link file reader and writers of the expected files
``generator.cc``          event generator, truth matching and figures
``random.h``              random number generator
``main.cc``               command line
========================  ==========================================================================

Commands
--------

Every option is given as ``--name value``. An unknown option, a missing value or a value out of range stops the program with exit status 2, and an unreadable or malformed input stops it with status 1 and the file and line.

=============  =====================================================================================
Command        Options
=============  =====================================================================================
``tables``     ``--out DIR`` for the ``.hex`` files, ``--pkg FILE`` for the package, by default ``DIR/../pkg/patterns_pkg.sv``
``pttable``    ``--out FILE``
``gen``        ``--crossings N --seed S --load average|burst|mixed --first-orbit-pos P --out DIR``, optional ``--num-patterns 10|11`` (default 10)
``run``        ``--links FILE --out DIR``, optional ``--num-patterns 10|11`` (default 10)
=============  =====================================================================================

``tfmodel tables --out rtl/tables`` therefore writes the package to ``rtl/pkg/patterns_pkg.sv``. The package always holds all 11 patterns, and ``NUM_PATTERNS`` selects how many of them a matcher uses. It imports ``MAX_PATTERNS`` from ``tf_pkg`` and exports it instead of declaring its own, because two declarations of the name are ambiguous in a module that imports both packages (Yosys with ``read_slang`` rejects that module). ``tf_pkg.sv`` must therefore be compiled before ``patterns_pkg.sv``. Icarus 13 does not accept unpacked array parameters, so the package cannot be read by Icarus. The Pt table file begins with a ``//`` comment line, as the block RAM tables do, so it loads with ``$readmemh``.

Every text file that ``gen`` and ``run`` write begins with a ``#`` comment that repeats the command, without the output folder. ``frames.txt`` has one line per input crossing. The fixed latency L is not applied, so the testbench pairs output frame N + L with line N.

Link checks in ``run``
~~~~~~~~~~~~~~~~~~~~~~

A link field contributes its valid stubs only when all of these hold:

* the line's orbit position lies outside the orbit gap (3444 to 3563)
* the field is a frame, not ``T``
* the CRC-8 over bits 83 to 8 equals bits 7 to 0
* bits 11 to 8 equal the line's orbit position modulo 16

A field that fails any check contributes no stubs and leaves the other links of the crossing untouched. The output of a crossing in the orbit gap is ``T`` in ``frames.txt``, and its lines in the stage files are all zero.

Event generator
---------------

Muons
~~~~~

Each muon is drawn independently with the parameters below. Phi and theta are in the units of the angle tables (4096 phi units over the 60 degree sector, 7-bit theta).

=======================  ==================================================================
Quantity                 Distribution
=======================  ==================================================================
charge                   positive or negative with equal probability
1/pT                     uniform from 1/100 to 1/2 per GeV, so dN/dpT falls as 1/pT\ :sup:`2` from 2 to 100 GeV
station 2 phi            uniform over 0 to 4096
theta                    uniform over 2 to 124, the same for every station before smearing
bend at station s        ``q * B[s] / pT`` with ``B = {832, 0, -224, -352}`` phi units times GeV
phi smearing             Gaussian of 2 phi units, plus scattering of 8% of the bend
theta smearing           Gaussian of 0.7 units
chamber efficiency       95% per station
stub quality             uniform 6 to 15
=======================  ==================================================================

A positive muon (``q = +1``) thus bends to higher phi in station 1 and to lower phi in stations 3 and 4, and the bend grows as 1/pT. A station whose rounded phi falls outside 0 to 4095 has no stub. Gaussian numbers are sums of twelve uniform numbers, and counts are binomial draws, so that the generator uses no library mathematics and gives the same events with every library. The random numbers come from xoshiro256** seeded through splitmix64.

The station 1 bend in bins is 26/pT (832 phi units over 32 units per bin), and the station 3 and 4 bends are 7/pT and 11/pT bins. With these constants the mean bend at each pT falls inside the windows of one pattern at every station.

==============  ===============  ====================  =========================================
Pattern         Station 1 bins   pT of a centred bend  Station 3 and 4 bends there (bins)
==============  ===============  ====================  =========================================
0               -1 to 1          above 26 GeV          below 0.3 and 0.4
1               1 to 3           8.7 to 26 GeV         -0.3 to -0.8 and -0.4 to -1.3
3               3 to 6           4.3 to 8.7 GeV        -0.8 to -1.6 and -1.3 to -2.6
5               6 to 10          2.6 to 4.3 GeV        -1.6 to -2.7 and -2.6 to -4.2
7               10 to 16         1.6 to 2.6 GeV        -2.7 to -4.4 and -4.2 to -6.9
==============  ===============  ====================  =========================================

Negative muons use the even patterns in the same way. The lowest generated pT (2 GeV) bends by 13 bins in station 1, three bins inside the edge of pattern 7.

Stubs
~~~~~

Station 1 is read out in two rings. A station 1 stub whose smeared theta is below 64 goes to link 0 and the others go to link 1. Stations 2, 3 and 4 go to links 2, 3 and 4. The chamber and strip of a stub are the address of the nearest entry of that link's own phi table, the lowest address winning a tie, and the wire group is the nearest theta entry within that chamber, the lowest wire winning a tie. In the chamber overlaps the lower chamber is therefore always chosen.

Noise stubs have a uniform link, chamber, strip, wire group and quality. The stubs of a link are shuffled, at most three are kept and the rest are dropped and counted, and the kept stubs are placed in randomly chosen slots, so empty slots also occur between valid ones.

Load
~~~~

==========  =============================================================================================
Load        Crossing content
==========  =============================================================================================
average     binomial(8, 1.25/8) muons and binomial(16, 2.8/16) noise stubs
burst       binomial(8, 3/8) muons, then noise in every empty slot, so all 15 slots are full
mixed       average crossings, with a train of four burst crossings starting with probability 1% in each
==========  =============================================================================================

The orbit gap has no collisions, so every link sends ``T`` there and no muon is generated. The load figures count only the crossings outside the gap (beam crossings).

``make -C model stimulus`` writes the standard sets for the testbenches into ``build/model/stimulus/``.

=========  ======================================================================================
Set        Command
=========  ======================================================================================
average    ``tfmodel gen --crossings 4000 --seed 1 --load average --first-orbit-pos 3300``
burst      ``tfmodel gen --crossings 400 --seed 2 --load burst --first-orbit-pos 0``
mixed      ``tfmodel gen --crossings 8000 --seed 3 --load mixed --first-orbit-pos 3000``
=========  ======================================================================================

The average set crosses the orbit gap and one orbit boundary, and the mixed set covers more than two full orbits. Corrupted frames are not generated. A testbench that needs them edits a line of ``links.txt`` and runs ``tfmodel run`` on the result.

Efficiency and ghost rate
-------------------------

The figures are made from the generator's own truth. A muon counts in the efficiency when its delivered stubs (after chamber efficiency, sector edges and dropping) lie in at least two stations. It is found when some output track holds at least two of its stubs, a track holding a stub when that station is present with the stub's sid. Each output track is assigned to the muon that supplies most of its stubs, at least two, the lowest muon index winning a tie. A track is a ghost when a better output track (a lower track slot) is assigned to the same muon, and a fake when no muon supplies two of its stubs. Ghost cancellation leaves no two output tracks with a common stub, so a ghost here always holds stubs of its muon that the better track does not.

``make -C model figures`` runs the commands below, which took 25 s together on the development host.

=============  =========================================================================================================
Run            Command
=============  =========================================================================================================
p10            ``tfmodel gen --crossings 100000 --seed 1 --load average --first-orbit-pos 0 --num-patterns 10``
p11            ``tfmodel gen --crossings 100000 --seed 1 --load average --first-orbit-pos 0 --num-patterns 11``
mixed          ``tfmodel gen --crossings 100000 --seed 1 --load mixed --first-orbit-pos 0``
burst          ``tfmodel gen --crossings 10000 --seed 1 --load burst --first-orbit-pos 0``
=============  =========================================================================================================

Each run writes ``summary.txt`` in its folder under ``build/model/figures/``, and the tables below are copied from those files.

=============================  ========  ========  ========  ========
Figure                         p10       p11       mixed     burst
=============================  ========  ========  ========  ========
beam crossings                 96,640    96,640    96,640    9,760
stubs per beam crossing        7.029     7.029     7.328     15.000
stubs dropped                  39,248    39,248    42,195    13,091
muons with two stations        118,960   118,960   124,683   27,803
efficiency                     0.9584    0.9590    0.9483    0.8411
tracks per beam crossing       1.3234    1.3251    1.3743    2.8070
ghosts                         1         1         1         0
ghosts per muon                0.00001   0.00001   0.00001   0.00000
fakes per beam crossing        0.14439   0.14535   0.15185   0.41680
=============================  ========  ========  ========  ========

The mixed run had 3,596 burst crossings.

==============  ========  ========  ==========
pT (GeV)        Muons     Found     Efficiency
==============  ========  ========  ==========
2 to 3          40,374    37,936    0.9396
3 to 4          20,253    19,331    0.9545
4 to 5          12,053    11,631    0.9650
5 to 7          13,857    13,429    0.9691
7 to 10         10,602    10,317    0.9731
10 to 15        8,175     7,993     0.9777
15 to 20        4,014     3,917     0.9758
20 to 30        4,059     3,983     0.9813
30 to 50        3,255     3,207     0.9853
50 to 100       2,318     2,268     0.9784
==============  ========  ========  ==========

The table above is from run p10. Nearly all of the loss comes from crossings with several muons, as the split by the number of muons generated in the crossing shows (run p10).

==================  ========  ========  ==========
Muons in crossing   Muons     Found     Efficiency
==================  ========  ========  ==========
1                   36,675    36,572    0.9972
2                   46,929    45,860    0.9772
3                   26,198    24,572    0.9379
4 or more           9,158     7,008     0.7652
==================  ========  ========  ==========

With four or more muons the three-track limit applies, and with two or three a muon can lose a shared stub or a neighbouring key to another one. The wider low-pT patterns make this more likely, which gives the lower efficiency below 4 GeV.

Eleven patterns
~~~~~~~~~~~~~~~

Pattern 10 has a station 2 window of -2 to 2, wider than that of pattern 9, so runs p10 and p11 differ. In run p11 the efficiency rises from 0.9584 to 0.9590 and the fake rate from 0.14439 to 0.14535 per beam crossing. On 5,000 crossings (seed 1) the 11-pattern zone files differ from the 10-pattern ones in 987 lines, but a key whose best road is pattern 10 rarely survives neighbour suppression, so most of the change is in which neighbouring key survives. The 11-pattern image needs its own expected files.

Self-check
----------

``tests/cases/model/make_cases.py`` writes three small link files into the same folder. Each file carries ``# expect`` comment lines with the track fields that the algorithm chapter gives for its input, derived from the chapter without the model (mode, charge, pt, quality, phi and theta, the number of tracks, or ``T``), and ``make -C model selfcheck`` runs ``tfmodel run`` on each file and compares. The cases cover a single muon of each charge, a frame with a bad CRC, a wrong crossing number, ``T`` outside the gap, stubs in the last slots next to an invalid slot with other bits set, the edges of the orbit gap and the orbit boundary, a muon in the overlap of zones 0 and 1, and four muons of which three become tracks. An empty case folder, a missing output file, an expectation that does not parse or a case without expectations fails the check.

What the model leaves out
-------------------------

The model works on whole crossings and knows nothing of timing. It has no bit-level link model (pairs, skew, training sequence, word alignment), no alignment buffer and so no late frames, and no latency. It does not model the register bus, so table rewrites and their timing are outside it, and the Pt lookup is the table function itself without the SRAMs. The generator has no detector geometry beyond the tables. There is no magnetic field map and no dependence of the bend on theta, every muon leaves at most one stub per station, the chamber overlaps never give a second stub, and noise is uncorrelated and in time. The pT of the Pt table is a code, and no calibration to GeV is attempted.
