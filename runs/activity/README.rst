Activity files
==============

These are xz copies of the SAIF files that ``make activity`` (``scripts/signoff/activity.py``)
wrote for the virus, workload and BIST runs of each level, on the final netlists of release
1.3's build (``make signoff`` from an empty ``build/`` at e5cd799, run r33). They are generated
files; ``make activity`` writes them again into build/activity/LEVEL. runs/r16_virus_activity.rst
gives their windows and scopes, and runs/r33_release_1_3.rst their power and toggle rates.
