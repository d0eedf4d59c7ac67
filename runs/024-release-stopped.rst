024 Release bars of 1.2, stopped
================================

``signoff run signoff/dds_tile.toml --release --out build/release/dds_tile``
started on commit cd0628f, the first of the four configurations of release
1.2, and was stopped after two minutes, before any verdict, so that the
machine could run the clean-checkout sign-off of releases 1.2 and 1.2.1 (run
025) one sign-off at a time. The release bars of the four configurations
of 1.2 ran in run 026 on the layouts that run 025 rebuilt from the same
files, whose final DEFs have the hashes of run 022 (``check-eco1-base``).
Between cd0628f and 9d0a977 no file that those four sign-offs read changed:
the later commits touch ``eco/``, the ECO's configurations and design files,
``Makefile`` and ``flow/handoff.mk`` (the steps of ``make signoff`` and CI)
and the documents.
