import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{source}: no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

text, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                      r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no declaration of output {port}")
open(target, "w").write(text)
