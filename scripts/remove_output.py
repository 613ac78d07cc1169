import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist with outputs of its top module taken off.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

header = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"{args.netlist}: no module {args.top}")
end = text.find("endmodule", header.end())
body = text[header.end():end]

# the port becomes a wire of the same width, so the cells that drove it keep their net
ports = [name.strip() for name in header.group(1).split(",")]
for port in args.port:
    if port not in ports:
        sys.exit(f"{args.netlist}: {args.top} has no port {port}")
    ports.remove(port)
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{args.netlist}: no output declaration of {port}")

new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
with open(args.copy, "w") as copy:
    copy.write(text[:header.start()] + new_header + body + text[end:])
