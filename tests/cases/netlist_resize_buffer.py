"""A routed netlist with timing-ECO edits that keep its function."""

import re
import sys

# Drive strengths that the ECO may swap, in both directions
RESIZE = {
    "sg13g2_inv_1": "sg13g2_inv_2",
    "sg13g2_inv_2": "sg13g2_inv_1",
    "sg13g2_buf_1": "sg13g2_buf_4",
    "sg13g2_buf_4": "sg13g2_buf_2",
    "sg13g2_nand2_1": "sg13g2_nand2_2",
    "sg13g2_nor2_1": "sg13g2_nor2_2",
    "sg13g2_nand2b_1": "sg13g2_nand2b_2",
    "sg13g2_nor2b_1": "sg13g2_nor2b_2",
    "sg13g2_and2_1": "sg13g2_and2_2",
    "sg13g2_or2_1": "sg13g2_or2_2",
    "sg13g2_a21oi_1": "sg13g2_a21oi_2",
    "sg13g2_a21o_1": "sg13g2_a21o_2",
    "sg13g2_nor3_1": "sg13g2_nor3_2",
    "sg13g2_and3_1": "sg13g2_and3_2",
    "sg13g2_mux2_1": "sg13g2_mux2_2",
}
RESIZE_STRIDE = 15
BUFFER_STRIDE = 30
DELAY_STRIDE = 40
FROZEN = ("clkbuf_", "clkload", "spare_")

instance_start = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(")
net = r"\((\\\S+ |[^()\s]+)\)"
output_pin = re.compile(r"\.[XY]" + net)
data_pin = re.compile(r"\.D" + net)


def read_instances(lines):
    instances = []
    index = 0
    while index < len(lines):
        match = instance_start.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(");"):
            index += 1
        instances.append((match.group(1), match.group(2), first, index))
        index += 1
    return instances


def split_net(lines, instance, pin, new_net):
    """Connects the pin to new_net and returns the net that it left."""
    cell, name, first, last = instance
    for index in range(first, last + 1):
        match = pin.search(lines[index])
        if match:
            line = lines[index]
            lines[index] = line[:match.start(1)] + new_net + line[match.end(1):]
            return match.group(1)
    return None


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as netlist:
        lines = netlist.readlines()
    instances = read_instances(lines)

    # Clock tree and spare cells stay as they are, as in the ECO.
    gates = [instance for instance in instances
             if instance[0] in RESIZE and not instance[1].startswith(FROZEN)]
    flops = [instance for instance in instances
             if instance[0].startswith("sg13g2_sdfrbpq_") and not instance[1].startswith(FROZEN)]

    for cell, name, first, last in gates[::RESIZE_STRIDE]:
        lines[first] = lines[first].replace(cell, RESIZE[cell], 1)

    # A buffer on the driver's side: the driver takes a new net, and the
    # buffer drives the old one with all its loads.
    wires = []
    added = {}
    buffers = 0
    for instance in gates[RESIZE_STRIDE // 2::BUFFER_STRIDE]:
        new_net = f"eco_net_{buffers}"
        old_net = split_net(lines, instance, output_pin, new_net)
        if old_net is None:
            continue
        wires.append(f" wire {new_net};\n")
        added[instance[3]] = f" sg13g2_buf_2 eco_buffer_{buffers} (.A({new_net}),\n    .X({old_net}));\n"
        buffers += 1

    # A delay cell ahead of a flip-flop's D pin, as the hold repair adds them
    delays = 0
    for instance in flops[::DELAY_STRIDE]:
        new_net = f"eco_hold_net_{delays}"
        old_net = split_net(lines, instance, data_pin, new_net)
        if old_net is None:
            continue
        wires.append(f" wire {new_net};\n")
        added[instance[3]] = f" sg13g2_dlygate4sd3_1 eco_hold_{delays} (.A({old_net}),\n    .X({new_net}));\n"
        delays += 1

    first_instance = instances[0][2]
    with open(target, "w") as out:
        for index, line in enumerate(lines):
            if index == first_instance:
                out.writelines(wires)
            out.write(line)
            if index in added:
                out.write(added[index])

    resized = len(gates[::RESIZE_STRIDE])
    print(f"netlist_resize_buffer: {resized} cells resized, {buffers} buffers and "
          f"{delays} delay cells added, of {len(instances)} cells", file=sys.stderr)


if __name__ == "__main__":
    main()
