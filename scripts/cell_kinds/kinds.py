# ----------------------------------------------------------------------------
# kinds.py
# Kind, cause and group of every top cell
# ----------------------------------------------------------------------------

import re
import sys

# Rows of the tables, in order
BUFFER_GROUPS = ("spine", "status wires", "age bus", "scan enable", "elsewhere")
HOLD_GROUPS = (
    ("spine_out", "Hold, spine_out to column registers"),
    ("counters", "Hold, AXI clear to grant counters"),
    ("status", "Hold, status ports to registers"),
    ("chain", "Hold, scan chain hops"),
    ("scan ports", "Hold, scan ports"),
    ("grant ports", "Hold, grant ports"),
    ("sram", "Hold, SRAM pins"),
    ("other", "Hold, other"),
)
ROWS = tuple(
    ["Synthesized logic", "Registers", "Clock gates", "Tie cells",
     "Clock tree and SRAM clock buffer", "AXI clock delay", "Port buffers"]
    + ["Placement buffers, " + group for group in BUFFER_GROUPS]
    + ["Slew buffers, " + group for group in BUFFER_GROUPS]
    + ["Rebuilt cones (setup)"]
    + [label for key, label in HOLD_GROUPS]
    + ["Unclassified"]
)
ASIDE_ROWS = ("Taps and end caps", "Fill, aside")

# ----------------------------------------------------------------------------
# Instance kinds
# ----------------------------------------------------------------------------

# Names that the layout steps give the cells they add
INSERTED_NAMES = (
    (r"^hold\d+$", "hold"),
    (r"^rebuffer\d+$", "placement"),
    (r"^load_slew\d+$", "slew"),
    (r"^(max_cap|wire)\d+$", "slew"),
    (r"^(input|output)\d+$", "port"),
    (r"^port_buffer\d*$", "port"),
    (r"^scan_out_buffer_\d+$", "port"),
    (r"^remap\d+$", "cone"),
    (r"^(clkbuf_|clkload)\w*$", "clock"),
    (r"^sram_clock_buffer_\d+$", "clock"),
    (r"^axi_clock_delay\d*$", "axi delay"),
)
REGISTER_MASTERS = r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)"
SYNTHESIZED_NAME = r"^(_\d+_$|u_|class_sweep\[)"


def plain(name):
    return name.replace("\\", "")


def instance_kind(name, master, master_type):
    """Kind of one instance, or 'unclassified' where no rule matches."""
    name = plain(name)
    if master_type == "BLOCK":
        return "macro"
    if master_type.startswith("CORE_WELLTAP") or master.startswith("TAPCELL"):
        return "tap"
    if master_type == "CORE_SPACER" or re.match(r"^(FILLER|DECAP)", master):
        return "fill"
    if re.match(r"^TIE(HI|LO)", master):
        return "tie"
    for pattern, kind in INSERTED_NAMES:
        if re.match(pattern, name):
            return kind
    if re.match(SYNTHESIZED_NAME, name):
        if re.match(REGISTER_MASTERS, master):
            return "register"
        if master.startswith("ICG"):
            return "clock gate"
        return "logic"
    return "unclassified"


# ----------------------------------------------------------------------------
# Pin classes
# ----------------------------------------------------------------------------

UNITS = (
    (r"^u_spine\.u_column_\d", "column register"),
    (r"^u_spine\.", "spine control"),
    (r"^u_status_ingress", "status register"),
    (r"^u_grant_egress", "grant register"),
    (r"^u_grant_counters", "grant counter"),
    (r"^class_sweep.*u_age_sweep", "age sweep"),
    (r"^class_sweep.*u_sram\.u_macro$", "SRAM"),
    (r"^class_sweep.*u_sram", "SRAM wrapper"),
    (r"^u_sweep_control", "sweep control"),
    (r"^u_axi_regs", "AXI registers"),
    (r"^u_sram_bist", "SRAM BIST"),
    (r"^u_reset_control", "reset control"),
    (r"^u_tile_\d+$", "tile"),
)
TILE_PIN_GROUPS = (
    (r"^status_", "status"),
    (r"^(visit_|age_)", "age bus"),
    (r"^(spine_in|spine_request_hit|spine_grant_any|slot_start)$", "spine"),
)


def unit_of(inst):
    inst = plain(inst)
    for pattern, unit in UNITS:
        if re.match(pattern, inst):
            return unit
    return "logic"


def tile_pin_group(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for pattern, group in TILE_PIN_GROUPS:
        if re.match(pattern, base):
            return group
    return base


def port_class(port):
    base = re.sub(r"\[\d+\]$", "", plain(port))
    if base in ("scan_in", "scan_out"):
        return base + " port"
    if base.startswith("status_") and base != "status_ready":
        return "status port"
    if base.startswith("grant_"):
        return "grant port"
    if base.startswith("s_axi_"):
        return "AXI port"
    return base + " port"


def pin_class(term):
    """Class of a port ('port:NAME') or an instance pin ('INST/PIN')."""
    if term.startswith("port:"):
        return port_class(term[5:])
    if term in ("none", "-"):
        return "none"
    if "/" not in term:
        return port_class(term)
    inst, pin = plain(term).rsplit("/", 1)
    unit = unit_of(inst)
    if unit == "tile":
        return "tile %s pin" % tile_pin_group(pin)
    if unit == "SRAM":
        return "SRAM pin"
    if unit == "logic":
        return "logic"
    if pin in ("Q", "QN"):
        return unit + " Q"
    if pin in ("D", "SI", "SE", "RESETN", "SETN", "ENA"):
        return "%s %s" % (unit, pin)
    if pin == "GCLK":
        return "clock gate out"
    return unit + " logic"


# ----------------------------------------------------------------------------
# Groups of inserted buffers
# ----------------------------------------------------------------------------

def buffer_group(root, load_classes):
    if pin_class(root) == "scan_en port":
        return "scan enable"
    for group in ("spine", "status", "age bus"):
        if "tile %s pin" % group in load_classes:
            return "status wires" if group == "status" else group
    return "elsewhere"


def hold_group_by_loads(root, load_classes):
    start = pin_class(root)
    if "column register D" in load_classes or start == "tile spine_out pin":
        return "spine_out"
    if "grant counter D" in load_classes or "grant counter ENA" in load_classes:
        return "counters"
    if start == "status port" or "status register D" in load_classes \
            or "status register ENA" in load_classes:
        return "status"
    if "grant port" in load_classes:
        return "grant ports"
    if "scan_out port" in load_classes or "tile scan_in pin" in load_classes \
            or start == "scan_in port":
        return "scan ports"
    if any(load.endswith(" SI") for load in load_classes):
        return "chain"
    if "SRAM pin" in load_classes:
        return "sram"
    return "other"


def hold_group_by_path(start, end):
    start = pin_class(start)
    end = pin_class(end)
    if start == "tile spine_out pin" and end == "column register D":
        return "spine_out"
    if end in ("grant counter D", "grant counter ENA"):
        return "counters"
    if start == "status port":
        return "status"
    if start == "scan_in port" or end == "scan_out port" or end == "tile scan_in pin":
        return "scan ports"
    if end.endswith(" SI"):
        return "chain"
    if end == "grant port":
        return "grant ports"
    if end == "SRAM pin":
        return "sram"
    return "other"


# ----------------------------------------------------------------------------
# Stage netlist
# ----------------------------------------------------------------------------

class Stage:
    """One stage as written by stage_cells.tcl."""

    def __init__(self, path):
        self.instances = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = {}
        self.masters = {}
        self.complete = False
        written = None
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                record = fields[0]
                if record == "inst":
                    name, master, master_type, area = fields[1:5]
                    self.instances[name] = (master, master_type, float(area))
                elif record == "pin":
                    inst, pin, direction, net = fields[1:5]
                    term = inst + "/" + pin
                    if direction == "OUTPUT":
                        self.drivers[net] = term
                        self.outputs.setdefault(inst, []).append(net)
                    else:
                        self.loads.setdefault(net, []).append(term)
                        self.inputs.setdefault(inst, []).append(net)
                elif record == "port":
                    port, direction, net = fields[1:4]
                    if direction == "INPUT":
                        self.drivers[net] = "port:" + port
                    else:
                        self.loads.setdefault(net, []).append("port:" + port)
                elif record == "master":
                    self.masters[fields[1]] = (float(fields[2]), float(fields[3]), set(fields[4:]))
                elif record == "end":
                    written = int(fields[1])
        self.complete = written is not None and written == len(self.instances)
        self.kinds = {name: instance_kind(name, master, master_type)
                      for name, (master, master_type, area) in self.instances.items()}
        self.traced = {name for name, kind in self.kinds.items()
                       if kind in ("hold", "placement", "slew", "port")
                       and len(self.inputs.get(name, [])) == 1
                       and len(self.outputs.get(name, [])) == 1}
        self.root_memo = {}
        self.load_memo = {}

    def root(self, net):
        """Driver of a net, looking back through inserted buffers."""
        passed = []
        while net not in self.root_memo and len(passed) < 10000:
            passed.append(net)
            driver = self.drivers.get(net, "none")
            inst = driver.rsplit("/", 1)[0] if "/" in driver else None
            if inst not in self.traced:
                self.root_memo[net] = driver
                break
            net = self.inputs[inst][0]
        root = self.root_memo.get(net, "none")
        for step in passed:
            self.root_memo[step] = root
        return root

    def load_classes(self, net):
        """Classes of the loads that a net reaches through inserted buffers."""
        if net in self.load_memo:
            return self.load_memo[net]
        self.load_memo[net] = frozenset()
        classes = set()
        for term in self.loads.get(net, []):
            inst = term.rsplit("/", 1)[0] if "/" in term else None
            if inst in self.traced:
                classes |= self.load_classes(self.outputs[inst][0])
            else:
                classes.add(pin_class(term))
        self.load_memo[net] = frozenset(classes)
        return self.load_memo[net]


sys.setrecursionlimit(100000)
