import hashlib
import sys
from pathlib import Path

stamp = Path(sys.argv[1])
arguments = sys.argv[2:]
files, values = (arguments[:arguments.index("--")], arguments[arguments.index("--") + 1:]) if "--" in arguments else (arguments, [])

lines = [f"{hashlib.sha256(Path(name).read_bytes()).hexdigest()}  {name}" for name in files]
lines += [f"value  {value}" for value in values]
text = "\n".join(lines) + "\n"

if not stamp.exists() or stamp.read_text() != text:
    stamp.write_text(text)
