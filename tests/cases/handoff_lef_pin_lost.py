#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_lef_pin_lost.py
# Abstract LEF copy without its first signal pin
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()

# The bad input: the first PIN block that is not a supply is left out.
for found in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, flags=re.M | re.S):
    if "USE SIGNAL" in found.group(0):
        Path(target).write_text(text[:found.start()] + text[found.end():])
        break
else:
    sys.exit(f"{source} holds no signal pin")
