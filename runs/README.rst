===============
Bowral-BDM runs
===============

Each run that decided something has a record in this folder. The table
gives the stage that each run reached and its figures at the slow corner.
A dash marks a figure that the stage does not have.

====  ========  ============  ========  ========  ========  =========  ========  ====  =========
Run   Level     Stage         Commit    WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC   Die (mm2)
====  ========  ============  ========  ========  ========  =========  ========  ====  =========
01    bdm_part  synthesis     15515c4   \-        \-        \-         \-        \-    \-
02    bdm_part  placement     6d6b02a   +0.43     0         \-         \-        \-    1.978
03    bdm_part  global route  6d6b02a   -0.56     -11.9     -0.13      0         \-    1.978
====  ========  ============  ========  ========  ========  =========  ========  ====  =========
