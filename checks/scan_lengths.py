import re
import sys

CHAINS = 16

chain_file, plusarg_file = sys.argv[1:3]
lengths = {}
with open(chain_file) as source:
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words or line.startswith("scan enable tree:"):
            continue
        if words[:3] == ["chain", "clock", "flops"]:
            continue
        if len(words) >= 3 and re.fullmatch(r"\d+", words[0]) and re.fullmatch(r"\d+", words[2]):
            lengths[int(words[0])] = int(words[2])
            continue
        sys.exit(f"{chain_file}:{number}: unparsed line: {line.rstrip()}")

if sorted(lengths) != list(range(CHAINS)):
    sys.exit(f"{chain_file}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")

with open(plusarg_file, "w") as target:
    for chain in range(CHAINS):
        target.write(f"+length{chain}={lengths[chain]}\n")
print(f"{CHAINS} chains, {sum(lengths.values())} flops, longest {max(lengths.values())}")
