import re
import sys
from pathlib import Path

# Prints the RTL files that the top needs, leaving out the hardened tile, whose Liberty view stands for it.
rtl, top, *macros = sys.argv[1:]

defined = {}
for path in sorted(Path(rtl).glob("*.sv")):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
        defined[name] = (path, text)

needed = []
waiting = [top]
while waiting:
    name = waiting.pop()
    if name in macros or name not in defined or defined[name][0] in needed:
        continue
    path, text = defined[name]
    needed.append(path)
    waiting.extend(re.findall(r"^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()", text, re.M))

print(" ".join(str(path) for path in sorted(needed)))
