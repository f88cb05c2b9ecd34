Runs
====

One line per run that decided something. Slack is the worst setup slack at
the slow corner in ps, and a synthesis figure is the synthesis estimate of
the layout, not a timed layout. Area is the cell area in um2, SRAMs included.
A dash marks a figure that the stage does not give.

========== =================== ============== ======= ======= ====== ======== ===== ======= ==============================
level      run                 stage reached  WNS     TNS     hold   overflow DRC   area    record
========== =================== ============== ======= ======= ====== ======== ===== ======= ==============================
gbe_hash   first synthesis     synthesis      -5      -       -      -        -     2626    ``first_synthesis.rst``
gbe_slice  first synthesis     synthesis      +3      -       -      -        -     12174   ``first_synthesis.rst``
========== =================== ============== ======= ======= ====== ======== ===== ======= ==============================
