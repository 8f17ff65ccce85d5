eco-corr-port-1: the partition ECO's own setup figure against its sign-off's
==========================================================================

Run eco-fix-2's partition ECO build ended at +0.097 ns of setup slack at slow in the ECO's own ``after``
measure, and sign-off's ``slack`` group read +0.22429 ns on the same database (md5 d415a10f). Run
eco-corr-port-1 reads both on copies of that build (2026-12-23, 00:25 to 01:05 UTC, 4 threads), with the
constraints of that build (commit 6b7f8bf) and sign-off's own output of eco-fix-2 (its ``parasitics``,
``timing`` and ``liberty`` folders). The scripts are those of commit a04208c.

What sign-off reads
-------------------

Sign-off's scripts and command lines in its output folder give its inputs:

* Liberty: the platform's ``sg13g2_stdcell_slow_1p08V_125C.lib`` and the kit's SRAM file, which equals the one
  that ``kit_liberty`` gives (``diff`` prints nothing). The ECO reads the same cell file through the updated
  kit's ``lib`` link.
* SDC: the committed functional SDC, read from the project root, clocks propagated, on-chip variation, recovery,
  removal and clock-gating checks enabled, the SPEF read again after the SDC.
* One corner a session.
* Parasitics: one extraction with the updated kit's ``rcx_patterns.rules`` (``define_process_corner
  -ext_model_index 0 X``, the cut resistances of the technology LEF), written for all three corners. The three
  SPEFs are one file (md5 374e0bd0 each) and carry ``*C_UNIT 1 PF``. For the frozen partition of make-signoff-7
  sign-off wrote ``*C_UNIT 1.12 PF`` at slow and ``0.88 PF`` at fast. Its typical SPEF equals the ECO's
  ``eco_after.typ.spef`` but for the date line.

So sign-off timed the ECO build at nominal RC at slow and at fast, where the ECO's ``eco_extract`` times it at
1.12 and 0.88 times the capacitance, as the frozen level's route stage and its sign-off do.

Readings
--------

``scripts/eco_correlate.tcl`` times every setup endpoint of the build as ``eco_measure`` reads it, then changes
one input at a time: sign-off's slow SPEF, the slow corner alone, sign-off's analysis settings.
``scripts/eco_correlation_tables.py`` writes the table against sign-off's own ``sta.tsv``::

  ==============  ======================  ===========
  reading         worst setup slack (ns)  change (ns)
  ==============  ======================  ===========
  flow            +0.0971
  signoff SPEF    +0.2263                 +0.1291
  slow alone      +0.2243                 -0.0020
  signoff checks  +0.2243                 +0.0000
  sign-off        +0.2243                 +0.0000
  ==============  ======================  ===========

  Between signoff checks and sign-off's own figures: at most 0.00 ps over 14039 endpoints; sign-off's worst
  +0.224289 ns.

Over the 4,677 endpoints within 1 ns of the worst, sign-off's SPEF raised the slack by +0.054 to +0.513 ns
(median +0.115 ns). The slow corner alone lowered it by 0 to 2 ps: with three corners in one session the port
budgets' reference register is another one. The analysis settings changed nothing.

The worst endpoint of the ECO's measure is the same path in both readings, ``scan_en`` to
``u_release.g_lane[0].u_multiply_i.g_digit[0].negative$_SDFF_PN0_/SCE``:

=================================================  ===========  ===========  ==========
part of the path                                   ECO measure  sign-off     difference
=================================================  ===========  ===========  ==========
input delay from the reference register            7.5653 ns    7.4817 ns    -0.0836 ns
``scan_en`` to the flop's ``SCE``                  2.4370 ns    2.3249 ns    -0.1121 ns
capture clock at the flop                          10.7875 ns   10.7192 ns   +0.0683 ns
setup time                                         0.4281 ns    0.4244 ns    -0.0037 ns
slack                                              +0.0971 ns   +0.2282 ns   -0.1311 ns
=================================================  ===========  ===========  ==========

Every part is the 12% of wire capacitance: the reference register's and the capture flop's clock arrive
later, and the ``scan_en`` tree is slower.

.. list-table:: Causes of the 0.127 ns, partition ECO of run eco-fix-2
   :header-rows: 1

   * - cause
     - part of the difference
   * - parasitics: sign-off's SPEF at nominal RC, the ECO's at 1.12 times the capacitance
     - +0.129 ns
   * - corner mix: the port budgets' reference register with three corners in one session
     - -0.002 ns
   * - cell and SRAM Liberty
     - none: the same files
   * - derates, SDC, clock propagation, analysis settings
     - none: the same SDC; on-chip variation and the checks enabled change 0 ps
   * - cut resistances (sign-off sets the LEF's)
     - none here (the SPEFs equal; extract-vias-1 found the same)

Sign-off with the RC corners
----------------------------

Sign-off takes the rules that a ``[[corner]]`` names as they are. ``rc = "max"`` and ``rc = "min"`` beside them
are accepted by ``signoff validate`` and change nothing: the slow SPEF still says ``*C_UNIT 1 PF`` and the figure
stays +0.22429 ns (trial, ``--only slack``, 00:33 UTC). At commit a0b9f59 ``eco/kit_update.py`` also writes the
updated rules with every capacitance of every layer times 1.12 (``rcx_patterns_max.rules``) and 0.88
(``rcx_patterns_min.rules``), 1,242 rows each, and both ECO configurations name them for the slow and fast
corners. ``signoff run signoff/fta_port.eco.toml --only slack`` on the same build, with the constraints of
6b7f8bf in place for the run::

  PASS  slack        36 of 36 items passed, 83 s
  figures: period_ns=8.51 setup_slack_ns=0.097984 hold_slack_ns=0.08086

=====================================  ==========  ==========  ===============
figure                                 ECO's own   sign-off    sign-off, RC
                                       measure     eco-fix-2   corners
=====================================  ==========  ==========  ===============
setup at slow                          +0.097 ns   +0.22429    +0.097984 ns
hold at fast                           +0.081 ns   +0.077768   +0.08086 ns
=====================================  ==========  ==========  ===============

The 0.9 ps left at slow is the reference register of the three corners (the slow corner alone reads
+0.0980 ns in the flow's session). A planted fault of the new rules writer, TopMetal2's capacitance tables
renamed away, stops it with ``KIT FAIL: extraction rules: no rows in TopMetal2``.

The repair's estimates
----------------------

Round 1 of the ECO was run again up to the timing that its repair starts from (``ECO_STOP=estimate``, commit
33e3f44, 2 minutes), on the frozen database and ``eco_before`` SPEFs of eco-fix-2:

* ``read_spef`` for a corner replaces every parasitic of that corner, estimated ones too. So the estimate that
  commit da26ae3 put before the SPEFs left every net that the SPEFs lack as bare pins. With the estimate now
  appended to each corner's extracted SPEF, 1,190 nets carry it (the inner nets of 254 XOR2 and 394 XNOR2 swaps
  and two of each of 271 MUX4 swaps). The swapped figure stays -0.107 ns, TNS -1.650 ns, and the ten worst
  endpoints are the same to 0.1 ps: those nets are a few microns long. eco-base-1, with no estimate, read the same
  -0.107 ns.
* ``scripts/eco_repair_reading.tcl`` rebuilds the figure that round 2's repair ended with: the 47 nets on the
  22 cells that round 2 added, moved or resized carry the estimate, every other net the ``after`` extraction.
  With setRC.tcl's one RC at every corner it reads +0.0999 ns (the round logged +0.110 ns, the route gave
  +0.097 ns); with the slow corner's capacitance times 1.12 (``eco_corner_rc``) +0.0624 ns. At the partition the
  placement estimate at 1.12 is 35 ps pessimistic against the routed wires on these nets.

Checks on bad inputs
--------------------

Each new check was run once on a bad input in a session of its own (02:35 UTC, commit 42596b3), on the partition
database of this build:

* ``eco_corner_rc`` on a setRC.tcl without its Metal4 line: ``ECO FAIL: setRC.tcl gave 18 capacitance lines over
  3 corners, not 7 each``; on the updated kit's setRC.tcl it passes.
* ``eco_merge_spef`` on an extracted SPEF whose unit line says kilohms: ``ECO FAIL: ... gives resistance in 1
  KOHM, not 1 OHM``.
* The corner rules of ``eco/kit_update.py`` without TopMetal2's tables: ``KIT FAIL: extraction rules: no rows in
  TopMetal2`` (above).

None of them is in ``make eco-faults``. ``make eco-faults`` itself, at commit 3515da7 on the frozen partition of
this build (02:35 to 02:37 UTC), still sees its four planted faults fail as they must (``KIT FAIL``, ``ECO BANNED
FAIL: 271 banned instances left``, ``ECO FAIL: the global router read no routes``, ``719 are unproven``).

Not done here
-------------

* No partition ECO was run with the fixes of a0b9f59 and 33e3f44, and no whole sign-off of this build.
* Hold was read only from sign-off's figures line; no hold path was compared.
* Sign-off's ``shift`` mode was not compared path by path (+23.197 ns at slow in eco-fix-2's figures).
