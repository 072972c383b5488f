# Deliberately bad: an idle activity in which every clock pin toggles at its workload rate, as if no clock gate closed.
import re
import sys

idle_path, workload_path, out_path = sys.argv[1:4]
net_line = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) (.*) \(TC (\d+)\)\)$")
clock_pins = {"CLK", "GCLK"}


# Each net line with the instance path above it
def nets(path):
    scopes = []
    with open(path) as source:
        for line in source:
            text = line.rstrip("\n")
            stripped = text.strip()
            if stripped.startswith("(INSTANCE "):
                scopes.append(stripped.split(" ", 1)[1])
            elif stripped == "(NET":
                scopes.append(None)
            elif stripped == ")" and scopes:
                scopes.pop()
            yield text, tuple(scope for scope in scopes if scope is not None)


def duration(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"\(DURATION (\d+)\)", line.strip())
            if match:
                return int(match.group(1))
    sys.exit(f"no DURATION in {path}")


scale = duration(idle_path) / duration(workload_path)
running = {}
for text, scopes in nets(workload_path):
    match = net_line.match(text)
    if match and match.group(2) in clock_pins:
        running[(scopes, match.group(2))] = (int(match.group(4)), int(match.group(6)))

changed = 0
with open(out_path, "w") as out:
    for text, scopes in nets(idle_path):
        match = net_line.match(text)
        if match and (scopes, match.group(2)) in running:
            high, toggles = running[(scopes, match.group(2))]
            high = round(high * scale)
            total = int(match.group(3)) + int(match.group(4))
            text = (f"{match.group(1)}({match.group(2)} (T0 {total - high}) (T1 {high}) {match.group(5)} "
                    f"(TC {round(toggles * scale)}))")
            changed += 1
        out.write(text + "\n")
print(f"{changed} clock pins given their workload activity")
