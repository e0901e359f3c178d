#!/usr/bin/env python3
import re
import sys

# a copy of a netlist whose named output ports are inner wires
netlist, ports = sys.argv[1], sys.argv[2:]
text = open(netlist).read()
header, body = text.split(");", 1)
for port in ports:
    declaration = re.search(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), body)
    if not declaration or not re.search(r"[(,]\s*%s\s*(?=[,)]|$)" % re.escape(port), header):
        sys.exit(f"{netlist}: no output port {port}")
    body = body[:declaration.start()] + f"wire{declaration.group(1) or ''} {port};" + body[declaration.end():]
    header = re.sub(r",\s*%s\s*(?=[,)]|$)" % re.escape(port), "", header)
    header = re.sub(r"\(\s*%s\s*,\s*" % re.escape(port), "(", header)
sys.stdout.write(header + ");" + body)
