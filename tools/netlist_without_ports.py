"""Copies a structural netlist, taking the named ports off its top module; they stay as wires."""
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"{source}: no module {top}")
names = [name.strip() for name in header[1].split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"{source}: {top} has no port {' '.join(missing)}")
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

for port in ports:
    declaration = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)"
    text, count = re.subn(declaration, r"\1wire\2", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
