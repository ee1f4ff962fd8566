# pwrec post-route leakage recovery

__version__ = "1.0"
