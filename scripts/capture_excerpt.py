"""Print the worst path of each capture-mode section, and the summary, from capture report logs.

Usage: python3 scripts/capture_excerpt.py "title line" build/signoff-scripts/capture-ss.log \
  build/signoff-scripts/capture-ff.log | grep -Ev "$CLOCK_LINES"
(CLOCK_LINES as in scripts/worst_paths.py) wrote runs/r4_capture.txt.
"""
import re, sys
# worst path of each capture-mode section, with the summary, from capture_report logs
out = [sys.argv[1]]
for path in sys.argv[2:]:
    text = open(path).read()
    sections = re.split(r"\n(?===== )", text)
    summary = [s for s in sections if s.startswith("==== capture mode")]
    for s in sections:
        if not s.startswith("==== ") or s.startswith("==== capture mode"):
            continue
        head = s.split("\n", 1)[0]
        body = s.split("\n", 1)[1] if "\n" in s else ""
        m = re.search(r"Startpoint:.*?slack \((?:MET|VIOLATED)\)", body, re.S)
        out.append("")
        out.append(head)
        out.append(m.group(0) if m else "(no path)")
    if summary:
        out.append("")
        out.append(summary[0].strip())
print("\n".join(out))
