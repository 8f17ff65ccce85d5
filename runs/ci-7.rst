Run ci-7: make ci in a clean clone with an empty HOME
=====================================================

Run ci-7 is ``.ci/run`` at commit 99256f6, in a fresh clone with its own empty build folder, started with an
environment of PATH alone and HOME set to an empty folder, on 2026-12-22, beside run make-signoff-6 (which ran
the partition's flow at 8 threads at the same time). ``.ci/run`` installed pytest by pip, as it does when the
Python lacks it.

Result: ``16 passed, 0 failed``, in about 13 minutes.

=========================  =======  =======
step                       verdict  seconds
=========================  =======  =======
model-tests                pass     7
flow-proc-tests            pass     1
directed-port              pass     36
hold-room                  pass     11
function-port              pass     130
function-top               pass     314
flow-port                  pass     203
early-port                 pass     28
floorplan-port             pass     1
abstract-port              pass     16
synth-top                  pass     19
early-top                  pass     20
floorplan-check-faults     pass     3
measure-check-faults       pass     1
antenna-check-faults       pass     19
handoff-read-faults        pass     6
=========================  =======  =======

The commits after 99256f6 up to the one that adds this record change documents, records, the picture scripts
and ``make markers-pictures``, which CI does not run.
