Spare reports of release 1.3
============================

These files are generated, copied unchanged from the ``make signoff`` run
at d6c8898 (the two spare reports are the same as in the run at 7f6503e). ``tullow_channel.txt`` and ``tullow_exc.txt`` are written by
``make spare-report`` (``flow/spare_report.tcl``) from each level's final
ECO database, and the two ``_power.txt`` files by ``make spare-power``
(``flow/spare_power.py``) from sign-off's per-instance power of the same
run. Make them again with those targets after ``make signoff``.
