Sign-off 02: a whole run on layout run 15, ended by the machine
===============================================================

``signoff run signoff/dtlb.toml -j 4`` in a clean worktree of commit b0d114c, with run 15's synthesis and routed files
copied in, started alongside CI, three layout runs and two ``--only power,ir`` runs of other work.

Report lines
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 76 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 138 s
    PASS  placement    4 of 4 items passed, 299 s
    PASS  crossings    7 of 7 items passed, 600 s
    PASS  grid         7 of 7 items passed, 1255 s
    Out of memory: Killed process 25753 (python3) total-vm:12476736kB, anon-rss:8223212kB

What it decided
---------------

The crossings check passed in the whole run on the routed netlist: the reset registers of commit 057d87a cleared the
failure of sign-off 01. The hold report at FF in the functional mode, which finished before the end, met with
+9.2 ps. The run had no verdict: the kernel ended its main process after about 22 minutes, when the jobs beside it
had taken the machine's 47 GB, so every other check went unjudged. Whole runs since run alone, with at most one
layout run beside them.
