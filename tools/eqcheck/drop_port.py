# Netlist copy without some output ports

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# Turn each port into a plain wire of the same width
for port in ports:
    name = re.escape(port)
    text, count = re.subn(rf"\boutput\s*(\[[^\]]*\])?\s*{name}\s*;", lambda match: f"wire {match[1] or ''} {port};", text)
    if count != 1:
        sys.exit(f"drop_port: {port} is not declared once as an output in {source}")
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    names = [word.strip() for word in header[1].split(",")]
    kept = [word for word in names if word != port]
    if len(kept) != len(names) - 1:
        sys.exit(f"drop_port: {port} is not in the port list of {source}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

open(target, "w").write(text)
print(f"drop_port: {target} without {' '.join(ports) or 'any port'}")
