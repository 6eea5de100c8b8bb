# ----------------------------------------------------------------------------
# netlist.py : flat gate netlist reader for the checks
# ----------------------------------------------------------------------------
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
                      re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
MODULE_HEADER = re.compile(r"^\s*module\s+(\w+)", re.M)
DECLARATION = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Instances of one flat module, with the loads of every net."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        modules = MODULE_HEADER.findall(self.text)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        self.instances = {}
        self.loads = {}
        body = self.text[self.text.index(";") + 1:]
        for master, name, pins in INSTANCE.findall(body):
            if master in DECLARATION:
                continue
            connections = {pin: plain(net) for pin, net in PIN.findall(pins) if net}
            self.instances[plain(name)] = (master, connections)
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((plain(name), pin))
        if not self.instances:
            raise ValueError(f"{path}: no instances read")

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)
