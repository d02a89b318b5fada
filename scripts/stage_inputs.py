#!/usr/bin/env python3
# Stage input record

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys

TCL_READ = re.compile(r"(?:\$|::|\b)env\((\w+)\)")
TCL_SOURCE = re.compile(r"(?:^\s*|[\[;{]\s*)source\s+([^\s;\]}]+)")
PYTHON_READ = [
    re.compile(r"\benviron(?:\.get)?\s*[\[(]\s*['\"](\w+)['\"]"),
    re.compile(r"\bgetenv\s*\(\s*['\"](\w+)['\"]"),
    re.compile(r"['\"](\w+)['\"]\s+(?:not\s+)?in\s+(?:os\.)?environ\b"),
]


def fail(message):
    sys.exit(f"stage_inputs: FAIL {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def substitute(word, environment):
    def value(match):
        name = match.group(1)
        if name not in environment:
            fail(f"a sourced path reads {name}, which is not set")
        return environment[name]
    return re.sub(r"\$\{?(?:::)?env\((\w+)\)\}?", value, word)


def scan(path, environment, names, files):
    """Collect the settings that a script reads and the scripts it sources."""
    if path in files:
        return
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    files[path] = sha256(path)
    with open(path, errors="replace") as stream:
        lines = stream.read().splitlines()
    code = [line for line in lines if not line.lstrip().startswith("#")]

    # Tcl, Yosys and OpenROAD scripts
    if path.endswith(".tcl"):
        for line in code:
            names.update(TCL_READ.findall(line))
            for word in TCL_SOURCE.findall(line):
                if word.startswith("$") and not re.match(r"\$\{?(?:::)?env\(", word):
                    fail(f"{path} sources {word}, which this script cannot resolve")
                scan(substitute(word, environment), environment, names, files)

    # Python scripts
    elif path.endswith(".py"):
        for line in code:
            for pattern in PYTHON_READ:
                names.update(pattern.findall(line))


def named_files(value, build):
    """Files named by a setting, except those under the build folder."""
    found = []
    for word in value.split():
        if os.path.isfile(word) and not os.path.realpath(word).startswith(build + os.sep):
            found.append(word)
    return found


def tool_version(command):
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=60, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command}: {error}")
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        fail(f"{command} exited with status {result.returncode} and printed {len(lines)} lines")
    return lines[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", action="append", default=[], help="committed or kit file")
    parser.add_argument("--checkpoint", action="append", default=[], help="build file the stage starts from")
    parser.add_argument("--setting", action="append", default=[],
                        help="NAME=VALUE set on the recipe's command line")
    parser.add_argument("--tool", action="append", default=[], help="command that prints a tool version")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    build = os.path.realpath(args.build)
    command_line = {}
    for setting in args.setting:
        name, equals, value = setting.partition("=")
        if not equals or not re.fullmatch(r"\w+", name):
            fail(f"setting {setting!r} is not NAME=VALUE")
        command_line[name] = value
    environment = dict(os.environ, **command_line)

    # Scripts, their sources and the settings they read
    names = set(command_line)
    files = {}
    for path in args.file:
        scan(path, environment, names, files)

    # Files named by the settings
    settings = {}
    for name in sorted(names):
        settings[name] = environment.get(name)
        if settings[name] is not None:
            for path in named_files(settings[name], build):
                if path not in files:
                    files[path] = sha256(path)

    # Checkpoints
    checkpoints = {}
    for path in args.checkpoint:
        if not os.path.isfile(path):
            fail(f"checkpoint {path} does not exist")
        checkpoints[path] = sha256(path)

    lines = [f"tool {command} : {tool_version(command)}" for command in args.tool]
    lines += [f"file {path} {files[path]}" for path in sorted(files)]
    lines += [f"checkpoint {path} {checkpoints[path]}" for path in args.checkpoint]
    for name, value in settings.items():
        lines.append(f"setting {name} unset" if value is None else f"setting {name}={value}")
    text = "".join(line + "\n" for line in lines)

    # Write only a changed record, so that its time moves only with its content
    old = None
    if os.path.exists(args.out):
        with open(args.out) as stream:
            old = stream.read()
    if old == text:
        return
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    part = f"{args.out}.{os.getpid()}.part"
    with open(part, "w") as stream:
        stream.write(text)
    os.replace(part, args.out)
    if old is None:
        print(f"stage_inputs: {args.out} written")
        return
    old_lines = set(old.splitlines())
    changed = [line for line in lines if line not in old_lines]
    removed = [line for line in old.splitlines() if line not in set(lines)]
    print(f"stage_inputs: {args.out} changed")
    for line in changed[:8]:
        print(f"  now {line}")
    for line in removed[:8]:
        print(f"  was {line}")


if __name__ == "__main__":
    main()
