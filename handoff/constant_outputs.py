# -----------------------------------------------------------------------------
# constant_outputs.py
# Outputs that a sign-off configuration allows constant
# -----------------------------------------------------------------------------

import sys
import tomllib


def entries(path, seen):
    # Included files add their entries, as the configuration reads them
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as configuration:
        settings = tomllib.load(configuration)
    included = settings.get("include", [])
    if isinstance(included, str):
        included = [included]
    found = list(settings.get("allow", []))
    for other in included:
        found += entries(other, seen)
    return found


names = [name for entry in entries(sys.argv[1], set()) if entry.get("what") == "constant_output"
         for name in entry.get("names", [])]
print(" ".join(names))
