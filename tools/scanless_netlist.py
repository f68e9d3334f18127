import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header = re.search(r"module rbw_filter\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[: header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"output\s*\[7:0\]\s*scan_out\s*;", "wire [7:0] scan_out;", text)
if count != 1:
    raise SystemExit("scanless_netlist: no scan_out output in " + source)
open(target, "w").write(text)
