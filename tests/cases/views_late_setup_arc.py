"""Copy of a Liberty model in which one pin's setup arc asks for data earlier.

Usage: views_late_setup_arc.py PIN PICOSECONDS MODEL COPY
"""
import re
import sys

pin, extra, source, copy = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
text = open(source).read()

# the pin's group, then its setup group, then each constraint value in it
start = text.index(f'pin("{pin}")')
setup = text.index("timing_type : setup_rising;", start)
end = setup + re.search(r"^      \}$", text[setup:], re.M).start()
body, count = re.subn(r'values\("(-?[\d.]+)"\)', lambda match: f'values("{float(match[1]) + extra:.4f}")', text[setup:end])
if count == 0 or text.rfind('pin("', 0, setup) != start:
    sys.exit(f"views_late_setup_arc: no setup arc on {pin}")
open(copy, "w").write(text[:setup] + body + text[end:])
