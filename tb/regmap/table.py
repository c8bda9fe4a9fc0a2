import json
import sys

# one line a register: name, address, count, access, reset, live, plain bits
with open(sys.argv[1]) as source:
    registers = json.load(source)["registers"]

for register in registers:
    plain = 0
    for field in register["fields"]:
        if field["class"] != "plain":
            continue
        high, _, low = field["bits"].partition(":")
        low = low or high
        plain |= ((1 << (int(high) - int(low) + 1)) - 1) << int(low)
    print(register["name"], register["address"], register["count"], register["access"],
          register["reset"], int(register["live"]), hex(plain))
