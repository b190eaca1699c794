"""Print the worst path of each mode, corner and check from a sign-off folder's timing reports.

Usage: python3 scripts/worst_paths.py build/signoff "title line" | grep -Ev "$CLOCK_LINES"
with CLOCK_LINES='clkbuf_|u_occ_c?lclk\.|u_occ_cclk\.|u_pclk_mux\.|clock source latency|[v^] (cclk|lclk|pclk|tck) \(in\)'
wrote runs/r4_worst_paths.txt, with the clock tree lines left out.
"""
import re, sys, os
# print the worst path of each timing report of a sign-off folder
root = sys.argv[1]
label = sys.argv[2]
print(label)
for mode in ("func", "shift", "capture"):
    for corner in ("SS", "TT", "FF"):
        for kind in ("setup", "hold"):
            path = os.path.join(root, "timing", mode, corner, kind + ".rpt")
            if not os.path.exists(path):
                print("\n==== %s, %s, %s: no report" % (mode, corner, kind)); continue
            text = open(path).read()
            paths = re.split(r"\n(?=Startpoint: )", text)
            best = None
            for p in paths:
                m = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", p)
                if not m or not p.startswith("Startpoint"): continue
                s = float(m.group(1))
                if best is None or s < best[0]: best = (s, p)
            if best is None:
                print("\n==== %s, %s, %s: no path" % (mode, corner, kind)); continue
            body = best[1].strip().split("\n")
            end = [i for i, l in enumerate(body) if "slack (" in l][0]
            print("\n==== %s, %s, %s" % (mode, corner, kind))
            print("\n".join(body[:end + 1]))
