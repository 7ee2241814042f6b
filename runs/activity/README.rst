Activity files
==============

These are xz copies of the SAIF files that ``make activity`` (``scripts/signoff/activity.py``)
wrote for the virus, workload and BIST runs of each level, on the final netlists of release
1.0's build (``make signoff`` from an empty ``build/`` at c9688ea, run r21). They are generated
files; ``make activity`` writes them again into build/activity/LEVEL. runs/r16_virus_activity.rst
gives their windows and scopes; the README and runs/r21_release.rst give their power and toggle
rates.
