Run release-targets-1: release 1.2's own targets checked on release 1.1's build
===============================================================================

Release 1.2's targets are its own, not the requirements': ``power_mw`` at least 12% below release 1.1's for
``fta_port`` and 10% below for ``fta_top``, on the same workload, and ``cell_area_um2`` not above 1.1's.
scripts/check_release_targets.py holds the four sign-off reports of a build to scripts/release_targets.tsv, as the
step ``release-targets`` of ``make signoff``. On release 1.1's build it must miss the four power rows.

``python3 scripts/check_release_targets.py --build <make-signoff-10's build folder>`` (the command of ``make
release-targets`` on that folder) ran on 2026-12-24 at commit 6af9e86's script and targets::

  MISSED fta_port power_mw 27.3141 against at most 24.03
  MISSED fta_port-eco power_mw 27.9131 against at most 24.56
  MISSED fta_top power_mw 131.021 against at most 117.91
  MISSED fta_top-eco power_mw 133.751 against at most 120.37
  met fta_port cell_area_um2 471964 against at most 471964
  met fta_top cell_area_um2 409811 against at most 409811
  release targets: 2 of 6 met

The script exited 1. Its unit tests (``pytest tests/power/test_release_targets.py``) passed 5 of 5 on the same day:
it fails on a missed figure, a missing report, a missing figure and a bad row, and passes a met one.

Not run here: the check on release 1.2's build, which ``make signoff`` runs.
