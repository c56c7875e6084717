"""Window trial, step 4: the markers of drt::check_drc on the routed
database before the change and on the windowed route's output, compared as
sets of (type, sources, box, layer). Exits 1 when the output has a marker
that the input has not, or when a report has a marker that does not
parse."""
import re
import sys


def markers(path):
    text = open(path).read()
    parsed = re.findall(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = (.+) on Layer (\S+)", text)
    count = text.count("violation type:")
    if len(parsed) != count:
        sys.exit(f"{path}: {count} markers, {len(parsed)} parsed")
    found = {(kind.strip(), " ".join(sorted(sources.split())), box.strip(), layer)
             for kind, sources, box, layer in parsed}
    return found, count


before, before_count = markers(sys.argv[1])
after, after_count = markers(sys.argv[2])
new = after - before
print(f"eco-window-trial: {before_count} markers before the change, {after_count} after the round's route, "
      f"{len(new)} new")
for marker in sorted(new):
    print("eco-window-trial: new", marker)
sys.exit(1 if new else 0)
