# -----------------------------------------------------------------------------
# netlist_text.py
# Text of a flat gate netlist, shared by the scan scripts
# -----------------------------------------------------------------------------
import re


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_text(path):
    """The netlist without its comments"""
    with open(path) as handle:
        return re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
