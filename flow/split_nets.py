import sys

# Lists the nets whose extracted resistor network leaves a pin apart from the
# others. The router can join two pieces of a net over a pin or wire shape
# without a junction of its wire graph, and the extraction then splits the net.
names = {}
split = []


def check(net, pins, edges):
    if len(pins) < 2 or not edges:
        return
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[root(a)] = root(b)
    if len({root(pin) for pin in pins}) > 1:
        split.append(names.get(net, net))


with open(sys.argv[1]) as lines:
    section = None
    net = None
    pins = []
    edges = []
    for line in lines:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            words = line.split()
            if len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1].replace("\\", "")
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
        if line.startswith("*D_NET"):
            net = line.split()[1]
            pins = []
            edges = []
            section = None
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            check(net, pins, edges)
            section = None
        elif section == "conn" and line.startswith(("*I ", "*P ")):
            pins.append(line.split()[1])
        elif section == "res" and line.strip():
            words = line.split()
            edges.append((words[1], words[2]))

for name in split:
    print(name)
