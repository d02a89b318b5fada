"""Netlists and Icarus runs for the simulation checks"""

import os
import re
import shutil
import subprocess
import threading
import time

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
KEYWORDS = {"wire", "reg", "supply0", "supply1", "tri", "assign"}


class CannotRead(Exception):
    pass


def plain_name(identifier):
    identifier = identifier.strip()
    return identifier[1:] if identifier.startswith("\\") else identifier


def verilog_name(name):
    # Escape a name that is no simple identifier
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def name_from_database(name):
    # OpenROAD escapes brackets and other characters of a Verilog name with a backslash
    return re.sub(r"\\(.)", r"\1", name)


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8") as handle:
                self.text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CannotRead(f"cannot read {path}: {error}")
        self.module = None
        self.ports = {}
        self.instances = {}
        self._read()

    def _read(self):
        # Blank the comments in place, so that offsets stay those of the file
        text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: " " * len(match.group(0)), self.text, flags=re.S)

        # Statements end at a semicolon, except endmodule
        modules = 0
        for match in re.finditer(r"(?:\\\S+\s|[^;\\])+;?", text):
            statement = match.group(0).rstrip(";").strip()
            while statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                modules += 1
                self.module = plain_name(re.match(rf"module\s+({IDENTIFIER})", statement).group(1))
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                width = 1
                if declaration.group(2):
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                for name in declaration.group(5).split(","):
                    self.ports[plain_name(name)] = (declaration.group(1), width)
                continue
            if keyword.split("[")[0] in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CannotRead(f"{self.path}: cannot read statement {statement[:80]!r}")
            pins = {plain_name(pin): value for pin, value in CONNECTION.findall(instance.group(3))}
            name = plain_name(instance.group(2))
            self.instances[name] = Instance(plain_name(instance.group(1)), name, pins, match.start(), match.end())
        if modules != 1:
            raise CannotRead(f"{self.path}: {modules} modules, where a flat netlist has one")
        if not self.instances:
            raise CannotRead(f"{self.path}: no instance")

    def masters(self):
        counts = {}
        for instance in self.instances.values():
            counts[instance.master] = counts.get(instance.master, 0) + 1
        return counts


def net_key(connection):
    # One spelling for a net, whether escaped or not
    connection = connection.strip()
    if connection.startswith("\\"):
        return connection[1:].strip()
    return re.sub(r"\s+", "", connection)


def module_outputs(paths):
    # Output pins of each module in the model files
    outputs = {}
    for path in paths:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", match.group(2)):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration)
                names |= {name.strip() for name in declaration.split(",") if name.strip()}
            outputs[match.group(1)] = names
    return outputs


def read_chains(path):
    # Each chain line is followed by its flops from scan_in to scan_out
    chains = []
    try:
        with open(path, encoding="ascii") as listing:
            for number, line in enumerate(listing, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "chain" and len(words) == 4:
                    chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                                   "flops": []})
                elif len(words) == 1 and chains:
                    chains[-1]["flops"].append(words[0])
                else:
                    raise CannotRead(f"{path}:{number}: cannot read '{line.strip()}'")
    except OSError as error:
        raise CannotRead(f"cannot read {path}: {error}")
    if not chains:
        raise CannotRead(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CannotRead(f"{path}: chain {chain['index']} gives {chain['length']} flops and lists "
                             f"{len(chain['flops'])}")
    return chains


def bench_ports(path):
    # Ports that the bench connects on its instance of the design
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRead(f"cannot read {path}: {error}")
    instance = re.search(r"^\s*\w+\s+dut\s*\((.*?)\);", text, re.S | re.M)
    if not instance:
        raise CannotRead(f"{path} has no instance called dut")
    return set(re.findall(r"\.(\w+)\s*\(", instance.group(1)))


def check_ports(netlist, bench):
    connected = bench_ports(bench)
    undriven = sorted(set(netlist.ports) - connected)
    unknown = sorted(connected - set(netlist.ports))
    if undriven or unknown:
        raise CannotRead(f"{bench} and {netlist.path} differ in ports: "
                         f"{', '.join(undriven) or 'none'} not connected by the bench, "
                         f"{', '.join(unknown) or 'none'} not in the netlist")


def model_modules(paths):
    modules = set()
    for path in paths:
        try:
            with open(path, encoding="ascii") as handle:
                modules |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
        except OSError as error:
            raise CannotRead(f"cannot read model file {path}: {error}")
    return modules


def missing_models(netlist, model_paths):
    return sorted(set(netlist.masters()) - model_modules(model_paths))


def run_icarus(tag, top, sources, work, include, timeout, output_prefix):
    """Compile and run a testbench, echoing its progress lines; returns the run log"""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRead(f"{tool} is not on PATH")
    os.makedirs(work, exist_ok=True)

    # Compile
    start = time.time()
    compiled = os.path.join(work, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-o", compiled, "-s", top, "-I", include] + \
        [os.path.abspath(source) for source in sources]
    with open(os.path.join(work, "compile.log"), "w", encoding="utf-8") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRead(f"iverilog was stopped after {timeout} s")
    if result.returncode != 0:
        with open(os.path.join(work, "compile.log"), encoding="utf-8") as log:
            lines = log.read().splitlines()
        raise CannotRead(f"iverilog stopped with code {result.returncode}: {' | '.join(lines[-3:])}")
    print(f"{tag}: compiled in {time.time() - start:.0f} s, log in {work}/compile.log", flush=True)

    # Run in the work folder, so that the bench finds its files there
    start = time.time()
    lines = []
    with open(os.path.join(work, "run.log"), "w", encoding="utf-8") as log:
        process = subprocess.Popen(["vvp", "-n", os.path.abspath(compiled)], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(output_prefix):
                    print(f"{tag}: {line.rstrip()[len(output_prefix):].strip()}", flush=True)
        finally:
            process.wait()
            watchdog.cancel()
    if time.time() - start >= timeout:
        raise CannotRead(f"the simulation was stopped after {timeout} s")
    if process.returncode != 0:
        raise CannotRead(f"vvp stopped with code {process.returncode}, see {work}/run.log")
    print(f"{tag}: simulated in {time.time() - start:.0f} s, log in {work}/run.log", flush=True)
    return lines
