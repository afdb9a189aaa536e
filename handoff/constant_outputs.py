# -----------------------------------------------------------------------------
# constant_outputs.py
# Outputs that a sign-off configuration allows constant
# -----------------------------------------------------------------------------

import sys
import tomllib

with open(sys.argv[1], "rb") as configuration:
    entries = tomllib.load(configuration).get("allow", [])
names = [name for entry in entries if entry.get("what") == "constant_output"
         for name in entry.get("names", [])]
print(" ".join(names))
