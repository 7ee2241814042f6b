Activity files
==============

These are xz copies of the SAIF files that ``make activity`` (``scripts/signoff/activity.py``)
wrote for the virus, workload and BIST runs of each level, on the final netlists of release
1.2's build (``make signoff`` from an empty ``build/`` at 75fa517, run r26). The partition's
files are those of release 1.1 (r23), since its netlist did not change. They are generated
files; ``make activity`` writes them again into build/activity/LEVEL. runs/r16_virus_activity.rst
gives their windows and scopes; the README and runs/r26_release_1_2.rst give their power and
toggle rates.
