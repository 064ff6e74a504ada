# Netlist copy without one port
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

# Take the port off the module's port list
header_end = text.index(";")
header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", text[:header_end])
header = re.sub(r",\s*\)", ")", header)

# Keep its bits as an inner wire, so the driver stays and nothing else changes
body = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port,
              text[header_end:], count=1, flags=re.M)
if body == text[header_end:]:
    sys.exit("drop_port: no output %s in %s" % (port, source))
open(target, "w").write(header + body)
print("drop_port: %s without %s written to %s" % (source, port, target))
