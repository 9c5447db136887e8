# ICG arcs for timing a held-open gate

import pathlib
import re
import sys

# Drop the condition of the clock gates' falling arc
# With the condition, OpenSTA disables the unconditional arc too, so a gate whose ENA or SE is held at 1 passes
# no rising edge and its registers go untimed. The condition only selects power and SDF data.
CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

source, target = map(pathlib.Path, sys.argv[1:3])
text = source.read_text()
mended, count = CONDITION.subn(r"\1", text)
if count == 0:
    sys.exit(f"mend_icg_liberty: FAIL no ICG arc condition found in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(mended)
print(f"mend_icg_liberty: {target.name}, {count} arcs")
