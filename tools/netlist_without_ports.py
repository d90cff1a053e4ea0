import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"{source}: output {port} not found")

open(target, "w").write(text)
