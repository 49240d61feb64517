"""DEF files as text: top-level statements and the entries of NETS, kept byte for byte."""

import re

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS",
            "STYLES", "COMPONENTMASKSHIFT")


class DefError(Exception):
    pass


def read_sections(path):
    """Ordered (name, text) pairs; lines outside a section are named 'header'."""
    with open(path, newline="") as file:
        lines = file.read().splitlines(keepends=True)
    if not lines or not lines[0].startswith("VERSION"):
        raise DefError(f"{path}: not a DEF file")
    sections = []
    index = 0
    while index < len(lines):
        line = lines[index]
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in SECTIONS:
            end = f"END {word}"
            stop = index + 1
            while stop < len(lines) and lines[stop].rstrip() != end:
                stop += 1
            if stop == len(lines):
                raise DefError(f"{path}: {word} has no {end}")
            sections.append((word, "".join(lines[index:stop + 1])))
            index = stop + 1
            continue
        if word == "END" and line.split()[1:2] == ["DESIGN"]:
            sections.append(("END DESIGN", line))
        else:
            sections.append(("header", line))
        index += 1
    if not sections or sections[-1][0] != "END DESIGN":
        raise DefError(f"{path}: no END DESIGN")
    return sections


def section(sections, name):
    found = [text for key, text in sections if key == name]
    if len(found) != 1:
        raise DefError(f"{len(found)} {name} sections")
    return found[0]


def header(sections):
    return "".join(text for key, text in sections if key == "header")


ENTRY = re.compile(r"^    - (\S+)")


def net_entries(text):
    """The entries of a NETS or SPECIALNETS section by name, in order, and the count it states."""
    lines = text.splitlines(keepends=True)
    count = int(lines[0].split()[1])
    entries = {}
    name = None
    for line in lines[1:-1]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            if name in entries:
                raise DefError(f"net {name} appears twice")
            entries[name] = line
        elif name is None:
            raise DefError(f"line outside a net: {line.strip()}")
        else:
            entries[name] += line
    if len(entries) != count:
        raise DefError(f"{lines[0].strip()} states {count} nets and holds {len(entries)}")
    return entries


def connections(entry):
    """A net's entry up to its wiring, without the closing semicolon."""
    head = re.split(r"\n\s+\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)[0]
    return re.sub(r"\s*;\s*$", "", head.rstrip())


def has_wiring(entry):
    return re.search(r"\n\s+\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry) is not None
