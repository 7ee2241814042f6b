Activity files
==============

These are xz copies of the SAIF files that ``make activity`` (``scripts/signoff/activity.py``)
wrote for the virus, workload and BIST runs of each level on the r11 final netlists. They are
generated files, and runs/r16_virus_activity.rst gives their windows, scopes and power.
