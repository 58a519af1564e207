import re
import sys

BUFFERS = 200
BUFFER_CELL = "BUFx2_ASAP7_75t_L"

if len(sys.argv) != 3:
    sys.exit("usage: lengthen_path.py TILE_NETLIST COPY")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

register = re.search(r"^ SDFHx\d_ASAP7_75t_\w+ \\(u_cres/\S+)\s+\(.*?\);", text, re.M | re.S)
if register is None:
    sys.exit(f"{source}: no scan register of u_cres")
instance = register.group(0)
data = re.search(r"\.D\(([^()]+)\)", instance)
if data is None:
    sys.exit(f"{source}: {register.group(1)} has no D connection")

first = data.group(1).strip()
nets = [f"selftest_chain_{index}" for index in range(BUFFERS)]
text = text.replace(instance, instance.replace(data.group(0), f".D({nets[-1]})"), 1)

declarations = "".join(f" wire {net};\n" for net in nets)
first_wire = text.index("\n wire ") + 1
text = text[:first_wire] + declarations + text[first_wire:]

chain = []
previous = first
for index, net in enumerate(nets):
    chain.append(f" {BUFFER_CELL} selftest_buffer_{index} (.A({previous} ), .Y({net}));")
    previous = net
end = text.index("endmodule")
text = text[:end] + "\n".join(chain) + "\n" + text[end:]

open(target, "w").write(text)
print(register.group(1))
