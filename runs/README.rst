=========
Run table
=========

No run of the design has reached synthesis, because three units of the RTL are not written. The flow
scripts were exercised only on a throwaway stand-in top outside the repository, and those figures are
not recorded here because they describe no design.

===== ===== ====== ====== ====== ======== ========= ======
Run   Stage WNS    TNS    Hold   Overflow DRC count Area
===== ===== ====== ====== ====== ======== ========= ======
(none)
===== ===== ====== ====== ====== ======== ========= ======
