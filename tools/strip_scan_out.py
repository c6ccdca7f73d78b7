import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header = re.search(r"module\s+sunward_mru\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("strip_scan_out: no module sunward_mru in " + source)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("strip_scan_out: sunward_mru has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

text, count = re.subn(r"\boutput(\s+\[15:0\]\s+scan_out\s*;)", r"wire\1", text, count=1)
if count != 1:
    sys.exit("strip_scan_out: no declaration 'output [15:0] scan_out;'")

open(target, "w").write(text)
