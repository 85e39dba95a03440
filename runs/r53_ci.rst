==================================
r53: Clean-Checkout CI
==================================

``.ci/run`` ran on a fresh clone of commit e2f9078 with an empty HOME and a
bare PATH on a Debian 13 machine, and passed (``CI_RC=0``) in 22 minutes
50 seconds, beside the slice's layout build on eight threads. It holds the
fabric reset mend and ``make reset-race``. The bvh_builder bench run
passed lock (not applicable in the clone), design, bench (17 items),
coverage and mutants; the two known control survivors remain::

    PASS  mutants      2 of 2 items passed, 1360 s
        note: survivor 99 (control): rtl/top/run_merge.sv:176: ...
        note: survivor 110 (control): rtl/top/ahb_regfile.sv:147: ...
    CI_RC=0
