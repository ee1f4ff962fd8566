# pwrec entry point

import sys

from pwrec.cli import main

sys.exit(main())
