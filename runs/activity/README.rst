Activity files
==============

These are xz copies of the SAIF files that ``make activity`` (``scripts/signoff/activity.py``)
wrote for the virus, workload and BIST runs of each level, on the final netlists of release
1.1's build (``make signoff`` from an empty ``build/`` at 1aa63a2, run r23). They are generated
files; ``make activity`` writes them again into build/activity/LEVEL. runs/r16_virus_activity.rst
gives their windows and scopes; the README and runs/r23_partition_clock_tree.rst give their power and
toggle rates.
