import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
COLUMNS = {"min": 0, "typ": 1, "max": 2}
PORTS = ("func_clk", "scan_clk", "test_mode", "scan_at_speed", "scan_en", "scan_trigger")
FUNC_PORTS = {"core": "core_clk", "host": "host_clk"}


class Failure(Exception):
    pass


def plain(name):
    """Drops escapes, so that database, SDF and netlist names compare."""
    return name.replace("\\", "")


def split_pin(path):
    """Splits an SDF pin path at its last unescaped divider."""
    for index in range(len(path) - 1, -1, -1):
        if path[index] == "." and (index == 0 or path[index - 1] != "\\"):
            return plain(path[:index]), path[index + 1:]
    return None, plain(path)


def identifier(name):
    return re.sub(r"\W", "_", plain(name))


def delay_pair(text, column, where):
    values = re.findall(r"\(([^()]*)\)", text)
    picked = []
    for value in values:
        if value == "":
            picked.append(None)
            continue
        fields = value.split(":")
        if len(fields) != 3 or fields[column] == "":
            raise Failure(f"{where}: no value in column {column} of ({value})")
        picked.append(float(fields[column]))
    if len(picked) == 1:
        picked.append(picked[0])
    if len(picked) != 2 or picked == [None, None]:
        raise Failure(f"{where}: unexpected delays {text.strip()}")
    rise, fall = picked
    return (fall if rise is None else rise, rise if fall is None else fall)


# CONES
def read_cones(path):
    cones = defaultdict(dict)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["controller", "instance", "master", "pin", "direction", "net", "driver"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[4] not in ("input", "output"):
                raise Failure(f"{path}:{number}: unparsed line")
            domain, instance, master, pin, direction, net, driver = fields
            cell = cones[domain].setdefault(plain(instance), {"master": master, "pins": []})
            cell["pins"].append((pin, direction, net, driver))
    if set(cones) != set(FUNC_PORTS):
        raise Failure(f"{path}: controllers {sorted(cones)}, expected {sorted(FUNC_PORTS)}")
    return cones


# SDF
def read_sdf(path, instances, column):
    """IOPATH entries of the given instances and every INTERCONNECT into them."""
    iopaths = defaultdict(list)
    interconnects = {}
    excerpts = defaultdict(list)
    current = None
    cond = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if text.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)$", text)
                if not match:
                    raise Failure(f"{where}: unparsed INTERCONNECT")
                load_instance, load_pin = split_pin(match.group(2))
                if load_instance in instances:
                    driver_instance, driver_pin = split_pin(match.group(1))
                    driver = f"port:{driver_pin}" if driver_instance is None else f"{driver_instance}/{driver_pin}"
                    interconnects[(driver, f"{load_instance}/{load_pin}")] = delay_pair(match.group(3), column, where)
                    excerpts[load_instance].append(text)
                continue
            if text == "(CELL":
                current = None
                section = None
                continue
            match = re.match(r"\(INSTANCE\s*(.*)\)$", text)
            if match:
                name = plain(match.group(1))
                current = name if name in instances else None
                continue
            if current is None:
                continue
            if text in ("(DELAY", "(ABSOLUTE", "(TIMINGCHECK"):
                section = text
                continue
            if section == "(TIMINGCHECK" or re.fullmatch(r"\)+", text):
                continue
            excerpts[current].append(text)
            if text.startswith("(COND"):
                cond = re.sub(r"\s", "", text[len("(COND"):])
                continue
            match = re.match(r"\(IOPATH\s+(\w+)\s+(\w+)\s+(.*)$", text)
            if not match:
                raise Failure(f"{where}: unparsed line in the delays of {current}")
            delays = delay_pair(match.group(3), column, where)
            iopaths[current].append({"cond": cond, "from": match.group(1), "to": match.group(2),
                                     "delays": delays, "used": False, "where": where})
            cond = None
    return iopaths, interconnects, excerpts


# KIT MODELS
def read_kit(models_dir):
    modules = {}
    for name in KIT_FILES:
        path = Path(models_dir) / name
        if not path.is_file():
            raise Failure(f"no kit model file {path}")
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
    return modules


PATH = re.compile(
    r"^(?:if\s*\((?P<cond>.*)\)\s*|(?P<ifnone>ifnone)\s+)?"
    r"\(\s*(?:(?:posedge|negedge)\s+)?(?P<from>\w+)\s*=>\s*"
    r"(?:\(\s*(?P<to_data>\w+)[^()]*\)|(?P<to>\w+))\s*\)\s*=\s*0$",
    re.S)


# Icarus reads no COND entry of an SDF file, and an IOPATH without one sets
# every state-dependent path of a cell to one value (at SS on r09 the core
# select's fall from A1 would take 41.4 ps, against 30.6 ps in functional
# mode). Each instance therefore gets its own copy of the kit model with
# the SDF delays written into its specify paths.
def annotate_model(text, master, model_name, paths, instance):
    head, _, rest = text.partition("specify")
    body, _, tail = rest.partition("endspecify")
    if not body:
        raise Failure(f"{master}: no specify block in the kit model")
    statements = []
    matched = 0
    for statement in body.split(";"):
        stripped = statement.strip()
        if stripped == "" or stripped.startswith("$"):
            statements.append(statement)
            continue
        match = PATH.match(stripped)
        if not match:
            raise Failure(f"{master}: unparsed specify statement {stripped!r}")
        cond = match.group("cond")
        cond = None if cond is None else re.sub(r"\s", "", cond)
        source = match.group("from")
        target = match.group("to_data") or match.group("to")
        found = [entry for entry in paths
                 if entry["from"] == source and entry["to"] == target and entry["cond"] == cond]
        if len(found) != 1:
            label = f"if ({cond})" if cond else "unconditional"
            raise Failure(f"{instance}: {len(found)} SDF entries for the {label} path {source} => {target}")
        found[0]["used"] = True
        rise, fall = found[0]["delays"]
        statements.append(re.sub(r"=\s*0(\s*)$", lambda end: f"= ({rise:.3f}, {fall:.3f})" + end.group(1), statement))
        matched += 1
    header = head.replace(f"module {master}", f"module {model_name}", 1)
    return header + "specify" + ";".join(statements) + "endspecify" + tail, matched


# NETLIST CHECK
def netlist_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[plain(match.group(2))] = match.group(1)
    return masters


def build(domain, cells, iopaths, interconnects, kit, column_name, output):
    lines = []
    models = []
    wires = []
    wire_names = []
    annotated = 0

    def net_name(net):
        return "net_" + identifier(net)

    # CELLS
    for instance in sorted(cells):
        cell = cells[instance]
        master = cell["master"]
        kit_master = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)
        if kit_master not in kit:
            raise Failure(f"{instance}: no kit model for {master}")
        model_name = f"{kit_master}__{identifier(instance)}"
        model, count = annotate_model(kit[kit_master], kit_master, model_name, iopaths.get(instance, []), instance)
        models.append(model)
        annotated += count
        for entry in iopaths.get(instance, []):
            if not entry["used"]:
                raise Failure(f"{entry['where']}: SDF entry {entry['from']} => {entry['to']} "
                              f"(COND {entry['cond']}) matches no path of {kit_master}")
        connections = []
        for pin, direction, net, driver in cell["pins"]:
            if direction == "output":
                if net != "-":
                    connections.append(f".{pin}({net_name(net)})")
                continue
            load = f"{instance}/{pin}"
            if driver.startswith("port:"):
                port = driver[len("port:"):]
                source = "func_clk" if port == FUNC_PORTS[domain] else port
                if source not in PORTS:
                    raise Failure(f"{load}: driven by the port {port}")
            else:
                source = net_name(net)
            # Icarus ignores INTERCONNECT entries too, so each load pin is
            # fed through a buffer that carries its wire delay.
            key = (plain(driver), plain(load))
            if key not in interconnects:
                raise Failure(f"no INTERCONNECT entry from {driver} to {load}")
            rise, fall = interconnects[key]
            wire = f"wire_{identifier(instance)}_{pin}"
            wire_names.append(wire)
            wires.append(f"  occ_wire #(.RISE({rise:.3f}), .FALL({fall:.3f})) delay_{identifier(instance)}_{pin} "
                         f"(.A({source}), .Y({wire}));")
            connections.append(f".{pin}({wire})")
        lines.append(f"  {model_name} {identifier(instance)} ({', '.join(connections)});")

    # OUTPUT
    select = cells.get(f"u_{domain}_occ.u_select")
    if select is None:
        raise Failure(f"no u_{domain}_occ.u_select in the cone")
    output_net = [net for pin, direction, net, driver in select["pins"] if direction == "output"][0]

    nets = sorted({net_name(net) for cell in cells.values()
                   for pin, direction, net, driver in cell["pins"] if net != "-"})
    with open(output, "w") as handle:
        handle.write("`timescale 1ps/1fs\n\n")
        handle.write(f"// Generated by tests/occ/annotate.py from the {domain} controller's cone and SDF ({column_name} column).\n")
        handle.write("module awb_occ (func_clk, scan_clk, test_mode, scan_at_speed, scan_en, scan_trigger, clk_out);\n")
        handle.write("  input func_clk, scan_clk, test_mode, scan_at_speed, scan_en, scan_trigger;\n")
        handle.write("  output clk_out;\n\n")
        for name in nets + wire_names:
            handle.write(f"  wire {name};\n")
        handle.write(f"\n  assign clk_out = {net_name(output_net)};\n\n")
        handle.write("\n".join(wires) + "\n\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("endmodule\n\n")
        handle.write("module occ_wire (A, Y);\n  parameter real RISE = 0.0;\n  parameter real FALL = 0.0;\n"
                     "  input A;\n  output Y;\n\n  buf #(RISE, FALL) (Y, A);\nendmodule\n\n")
        for model in models:
            handle.write(model + "\n\n")
    return len(cells), len(wires), annotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--column", choices=sorted(COLUMNS), required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        cones = read_cones(arguments.cones)
        instances = {name for cells in cones.values() for name in cells}

        # Every cell of the cones must be in the final netlist with its master.
        masters = netlist_masters(arguments.netlist)
        for cells in cones.values():
            for instance, cell in cells.items():
                if masters.get(instance) != cell["master"]:
                    raise Failure(f"{instance}: {cell['master']} in the database, "
                                  f"{masters.get(instance)} in {arguments.netlist}")

        iopaths, interconnects, excerpts = read_sdf(arguments.sdf, instances, COLUMNS[arguments.column])
        kit = read_kit(arguments.models)
        output = Path(arguments.output)
        output.mkdir(parents=True, exist_ok=True)
        for domain in sorted(cones):
            cells, wires, annotated = build(domain, cones[domain], iopaths, interconnects, kit,
                                            arguments.column, output / f"{domain}.v")
            with open(output / f"{domain}.sdf.txt", "w") as handle:
                for instance in sorted(cones[domain]):
                    handle.write(f"(INSTANCE {instance})\n")
                    for text in excerpts.get(instance, []):
                        handle.write(f"  {text}\n")
            print(f"{domain}: {cells} cells and {wires} wires from the final netlist, "
                  f"{annotated} specify paths annotated ({arguments.column} column)")
    except Failure as failure:
        print(f"ERROR: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
