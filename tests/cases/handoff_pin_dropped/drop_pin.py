"""Copy one level's hand-off folder with a signal pin left out of its LEF."""
import hashlib
import re
import shutil
import sys
from pathlib import Path

level, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target, copy_function=shutil.copy)

# The signal pin halfway down the LEF goes, and the manifest takes the new LEF's digest.
lef = target / f"{level}.lef"
text = lef.read_text()
pins = [match for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$\n", text, re.M | re.S)
        if "USE SIGNAL" in match.group(0)]
dropped = pins[len(pins) // 2]
lef.write_text(text[:dropped.start()] + text[dropped.end():])
print(f"dropped pin {dropped.group(1)} from {lef}")

manifest = target / "MANIFEST"
lines = manifest.read_text().splitlines()
digest = hashlib.sha256(lef.read_bytes()).hexdigest()
lines = [f"{digest}  {lef.name}" if line.endswith(f"  {lef.name}") else line for line in lines]
manifest.write_text("\n".join(lines) + "\n")
