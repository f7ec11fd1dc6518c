# ---------------------------------------------------------------------------
# layout_cells.py : cell masters and instances of a LEF and DEF
# ---------------------------------------------------------------------------

import re
import sys

# Classes that are not logic: taps, fill and decap (CORE SPACER in ASAP7) and macros
NOT_LOGIC = ("CORE WELLTAP", "CORE SPACER", "BLOCK", "PAD", "COVER", "RING", "ENDCAP")


def fail(tool, message):
    print(f"{tool}: {message}")
    sys.exit(2)


def read_masters(tool, paths):
    """Each LEF macro's class and area in um2."""
    masters = {}
    for path in paths:
        name = None
        properties = False
        try:
            handle = open(path)
        except OSError as error:
            fail(tool, f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    properties = words[0] == "PROPERTYDEFINITIONS"
                elif properties:
                    continue
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "area": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["class"] is None or master["area"] is None:
            fail(tool, f"LEF macro {name} has no CLASS or SIZE")
    if not masters:
        fail(tool, "no LEF macros read")
    return masters


def is_logic(master):
    return not master["class"].startswith(NOT_LOGIC)


def read_components(tool, path):
    """(instance, master) pairs of the DEF, and whether any signal net carries routed wires."""
    components = []
    declared = None
    routed = False
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(tool, f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    if section == "COMPONENTS":
                        declared = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    fail(tool, f"unreadable component line '{line.strip()}'")
                components.append((words[1], words[2]))
            elif section == "NETS" and re.search(r"\+\s*ROUTED\b", line):
                routed = True
    if declared is None:
        fail(tool, f"{path} has no COMPONENTS section")
    if len(components) != declared:
        fail(tool, f"{path} declares {declared} components, {len(components)} read")
    return components, routed
