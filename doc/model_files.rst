Model files
===========

The model (``build/model/tfmodel``) writes every file that the RTL and the testbenches read. All files are plain text. Lines that begin with ``#`` are comments, fields are separated by single spaces, and hexadecimal fields have exactly the digit count given, most significant digit first, without prefix.

Tables
------

``tfmodel tables --out DIR`` writes the block RAM contents in ``$readmemh`` form, one word a line, with a first comment line naming the generator. The committed copies live in ``rtl/tables/``, and a build check regenerates them and fails on any difference.

=====================  =======  ======  ===========================================
File                   Words    Digits  Content
=====================  =======  ======  ===========================================
``phi_l<n>.hex``       4096     3       phi table of link n, address {chamber, strip}
``theta_l<n>.hex``     1024     3       {zone mask, theta} of link n, address {chamber, wire}
``comp_a.hex``         1024     2       CA, address dphi + 512
``comp_b.hex``         1024     2       CB, address dphi + 512
``comp_t.hex``         128      2       CT, address theta
=====================  =======  ======  ===========================================

The same command writes the SystemVerilog package ``patterns_pkg`` with ``PAT_LO``, ``PAT_HI`` (signed, ``[MAX_PATTERNS][4]``, station 1 in index 0) and ``PAT_PRI`` to ``rtl/pkg/patterns_pkg.sv``. It takes ``MAX_PATTERNS`` from ``tf_pkg``, which must therefore be read first.

``tfmodel pttable --out FILE`` writes the 4M-word Pt table (5 hex digits a word, address order, after one ``//`` comment line). It is about 25 MB, so it is generated into ``build/`` and never committed.

Stimulus and expected output
----------------------------

``tfmodel gen --crossings N --seed S --load average|burst|mixed --first-orbit-pos P --out DIR`` makes events and writes the files below for ``N`` consecutive crossings, the first at orbit position ``P``. ``tfmodel run --links FILE --out DIR`` reads a link file (hand-written cases in ``tests/cases/``) and writes the same expected files.

``links.txt``: one line per crossing, ``<crossing> <orbit position> <link 0> ... <link 4>``. A link field is the 84-bit frame in 21 digits, or ``T`` where the link sends the training pattern. A frame may be deliberately corrupted (bad CRC or crossing number).

``frames.txt``: one line per crossing, ``<crossing> <orbit position> <frame>``, with the 112-bit output frame in 28 digits, or ``T`` for a crossing in the orbit gap.

Crossing indices and orbit positions are decimal. The header of an output frame is the orbit position modulo 256. Stage files have one line per crossing starting with ``<crossing>``, for unit testbenches, and their lines for crossings in the orbit gap are all zero:

=================  ========================================================================
File               Fields after the crossing index
=================  ========================================================================
``stubs.txt``      15 ``cstub_t`` words (8 digits, 31 bits), link 0 slot 0 first; an empty slot is zero
``zones.txt``      12 ``cand_t`` words (29 digits, 113 bits), zone 0 candidate 0 first
``ghost.txt``      3 ``cand_t`` words, track 0 first
``address.txt``    3 words of ``{valid, address[21:0]}`` (6 digits)
``tracks.txt``     3 ``track_t`` words (8 digits)
=================  ========================================================================

Hexadecimal words of a packed structure hold the structure's bits right-aligned, so the leading digit carries the unused high bits as zero. The structure layouts are those of ``rtl/pkg/tf_pkg.sv``.

``tfmodel gen`` also prints, and writes to ``summary.txt``, the stub load, the efficiency against pT and the ghost rate of the run.
