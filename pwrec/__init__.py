# pwrec post-route leakage recovery
