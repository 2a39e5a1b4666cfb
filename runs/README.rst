=========
Run table
=========

Each run of the design is listed in the table below, with its record beside this file. Slack is at
the SS corner in ``func``.

=========== ====== ========= ========== ========= ======== ========= ==========
Run         Stage  WNS       TNS        Hold      Overflow DRC count Area
=========== ====== ========= ========== ========= ======== ========= ==========
place_first repair -171.8 ps -197.1 ns  +13.3 ps  33,767   not run   13,968 um2
=========== ====== ========= ========== ========= ======== ========= ==========
