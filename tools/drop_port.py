import re
import sys

# usage: drop_port.py NETLIST TOP PORT OUT
# the port leaves the module's port list, and its net stays as a wire
source, top, port, target = sys.argv[1:5]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(");") + 2
header = re.sub(rf"\s*\b{re.escape(port)}\b\s*,", "", module[:header_end], count=1)
header = re.sub(rf",\s*\b{re.escape(port)}\b(\s*\))", r"\1", header, count=1)
body = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", module[header_end:], count=1, flags=re.M)
if body == module[header_end:]:
    sys.exit(f"{port} is no output of {top}")
open(target, "w").write(text[:start] + header + body + text[end:])
