History of the sign-off runs
============================

This record keeps the account of the project's state that the README gave up to run make-signoff-5. The README
now gives only the state and its figures. Each run named here has its own record in runs/ and a row in
runs/index.csv.

Run make-signoff-5
------------------

Run make-signoff-5 is ``make signoff`` at commit ce3e548, in a checkout that lies where ``signoff lock`` finds the
locked limits, started at 02:16:19Z. Each level's sign-off compared the lock. It signs off both levels:
``SIGNOFF PASS fta_port: 30 passed`` and ``SIGNOFF PASS fta_top: 31 passed``. The partition's ECO build ends
``SIGNOFF PASS fta_port-eco: 32 passed`` and the top's ECO build ``SIGNOFF PASS fta_top-eco: 32 passed``. All 16
steps passed (02:16:19Z to 06:14:57Z, 3 h 58 min).

The partition's stages had been built in the same checkout by ``make finish-port`` at commit 6c18256 (01:05Z to
01:50Z). Its partition inputs are the same files as at ce3e548, so ``make signoff`` found them current
(finish-port 2 s). Every top stage and both ECO builds ran from scratch. The top's ECO build was started by hand
(``make eco-top``, the target that ``signoff-eco-top`` needs) once its inputs were written, so that the last steps
would not wait for it. The record is runs/make-signoff-5.rst.

The three faults of run make-signoff-4 are closed in this run:

1. The partition's register output over its capacitance limit. The limit stage of b3661ab (7_3_limits) resized
   its driver. The partition's electrical check passes 19 of 19.
2. The top's antenna misses. The 88 SRAM input diodes of db016f6 clear the strict check (worst 200.2 against
   220), and the larger input gates of ce3e548 clear sign-off's antenna check. The top's repair stage swapped 4
   wire buffers (sg13g2_buf_4 to sg13g2_buf_16 once and to sg13g2_buf_8 three times) in three passes and ended
   with 0 antenna nets.
3. The top ECO's second round. Commit a1cd728 retries the repair with sizing and pin swaps alone when RSZ-0074
   stops it. In this run the retry ran once and the round completed.

The commits after ce3e548 up to 7a51634 change only tests, CI, records, excerpts, pictures and the README, and no
input of a flow stage. ``signoff lock`` in a checkout beside the locked limits at commit 25f5dfb printed
``LOCK PASS``. Commit f6ba62a then added the outline's die-area goals, copied from the locked limits, to both
levels' limits files. Run make-signoff-5 did not judge them. Its die areas are 1,857,023.9 um2 for the
partition (goal 1,857,024 um2) and 8,815,570.8 um2 for the top (goal 8,815,571 um2).

Pictures
--------

Up to run make-signoff-5 the README showed the routed partition of run port-limits-1
(runs/pictures/port-limits-1.png, ``make pictures-route-port``, scripts/layout_picture.tcl). Run make-signoff-5
built the same partition: its LEF and final netlist are the same files, by md5. North is up, with the four banks on
the south edge and their pin channel, and the logic above them.

Run make-signoff-5 also drew the routed top from its database (doc/pictures/fta_top_routed.png,
``make picture-top-routed``), north up: ``u_port3`` and ``u_port2`` above the band, ``u_port1`` and ``u_port0``
below it, the counter SRAMs at the band's east end with their pin channel filled by the counters' logic. The
partitions show there as blocks. The README now shows the top's merged GDS instead (``make docs-picture``), in
which the partitions' contents show.

Size
----

``LANES`` is 1. It was set once, at the partition's first synthesis, which gave 17,544 logic cells at ``LANES`` = 1
and 19,838 at ``LANES`` = 2. The value 1 came nearer the estimate of 17,000 (runs/lanes-choice.rst). The flow then
moved to yosys's own abc script, which gives 13,133 logic cells, so the partition's logic is 3,867 cells under its
estimate. The top counts 14,041 cells (13,238 without buffers, runs/top-place-2.rst), 5,041 over its estimate of
9,000, most of it in the event counters' pre-counters (6,585 cells). Nothing was added or cut to meet either
figure.

CI
--

``make ci`` through ``.ci/run`` passed 13 of 13 steps in a clean clone with an empty HOME and a bare PATH at commit
3936248 (776 s of steps, 779 s in all). It passed 12 of 12 at a56d9fd and e3fe780, before the unit tests of the
top repair stage's antenna-gate procs were added. At commit e30d882 it had failed after 6 s on a Debian 13
machine: the distribution's python3-pytest serves only the distribution's own python3, not the python3 on PATH.
Since 9010203 ``.ci/run`` then installs pytest with pip.

Lock beside the checkout
------------------------

Run make-signoff-4 ran in a fresh clone that was not beside the locked limits. Every sign-off of that run reported
``lock`` as not applicable, and ``signoff lock`` had to be run in a checkout beside the limits instead. Run
make-signoff-5 ran in a checkout beside the locked limits, and each level's sign-off compared the lock.
