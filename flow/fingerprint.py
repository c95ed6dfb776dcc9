#!/usr/bin/env python3
"""Fingerprint of a tool that a stage runs, or of the machine, as 'key value' lines.

  fingerprint.py tool NAME   the binary that NAME runs (wrapper scripts followed to it), its MD5,
                             its version line, the C and maths libraries that it loads and one
                             MD5 over all its shared libraries, since a changed libm can move a
                             placement
  fingerprint.py machine     processor family, model and the vector flags that libraries dispatch
                             on, core count and the C library's version

The Makefile writes each tool's lines under build/sums, rewriting the file only when they change,
and every stage that runs the tool depends on that file, so a changed tool remakes its stages. The
machine's lines are recorded beside each stage but are no input. A tool or field that cannot be
read stops the script with an error: no fingerprint is ever written empty.
"""

import hashlib
import os
import platform
import re
import shutil
import subprocess
import sys

# How to ask each tool for its version; the first line that matches is kept.
VERSION = {
    "openroad": (["-version"], r"\S"),
    "yosys": (["-V"], r"Yosys"),
    "yosys-abc": (["-c", "version"], r"ABC"),
    "klayout": (["-v"], r"KLayout"),
    "sta": (["-version"], r"\S"),
    "python3": (["--version"], r"Python"),
}
EXEC = re.compile(r"exec\s+(/\S+)")


def fail(message):
    sys.exit(f"fingerprint.py: {message}")


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def is_script(path):
    with open(path, "rb") as handle:
        return handle.read(2) == b"#!"


def real_binary(name):
    """Follow the command's wrapper scripts (exec /path) to the ELF file that runs."""
    path = shutil.which(name)
    if not path:
        fail(f"{name}: not on PATH")
    chain = [path]
    if name == "python3":
        # pyenv's shim is a script that chooses an interpreter: ask the interpreter itself.
        path = subprocess.run([path, "-c", "import os, sys; print(os.path.realpath(sys.executable))"],
                              check=True, capture_output=True, text=True).stdout.strip()
        chain.append(path)
    for _ in range(5):
        path = os.path.realpath(path)
        if not is_script(path):
            return path, chain
        with open(path, encoding="utf-8", errors="replace") as handle:
            targets = EXEC.findall(handle.read())
        if len(targets) != 1:
            fail(f"{path}: a wrapper script whose binary cannot be read ({len(targets)} exec lines)")
        path = targets[0]
        chain.append(path)
    fail(f"{name}: wrappers nested too deep")


def version(name, path):
    arguments, pattern = VERSION[name]
    result = subprocess.run([path, *arguments], capture_output=True, text=True, timeout=60,
                            stdin=subprocess.DEVNULL)
    for line in (result.stdout + result.stderr).splitlines():
        line = line.strip()
        if re.search(pattern, line) and "command line" not in line:
            return line
    fail(f"{name}: no version line from {path} {' '.join(arguments)}")


def libc():
    name, number = platform.libc_ver()
    if not name or not number:
        fail("C library version unread")
    return f"{name} {number}"


def shared_library(binary, soname):
    """MD5 of the shared library that the binary loads under this name."""
    listing = subprocess.run(["ldd", binary], capture_output=True, text=True).stdout
    for line in listing.splitlines():
        match = re.match(rf"\s*{re.escape(soname)}\s+=>\s+(\S+)", line)
        if match:
            return os.path.realpath(match.group(1))
    return None


def all_shared_libraries(binary):
    """Every shared library that the binary loads, as resolved on this machine."""
    listing = subprocess.run(["ldd", binary], capture_output=True, text=True).stdout
    paths = set()
    for line in listing.splitlines():
        match = re.match(r"\s*\S+\s+=>\s+(/\S+)", line)
        if match:
            paths.add(os.path.realpath(match.group(1)))
    return sorted(paths)


def tool(name):
    if name not in VERSION:
        fail(f"{name}: unknown tool")
    binary, chain = real_binary(name)
    key = name.replace("-", "_")
    lines = [f"tool_{key}_binary {binary}",
             f"tool_{key}_md5 {md5(binary)}",
             f"tool_{key}_version {version(name, binary)}"]
    if len(chain) > 1:
        lines.insert(0, f"tool_{key}_command {' -> '.join(chain)}")
    for soname in ("libm.so.6", "libc.so.6"):
        library = shared_library(binary, soname)
        if library:
            lines.append(f"tool_{key}_{soname.split('.')[0]} {library} {md5(library)}")
    libraries = all_shared_libraries(binary)
    if libraries:
        digest = hashlib.md5("".join(f"{md5(path)} {path}\n" for path in libraries).encode()).hexdigest()
        lines.append(f"tool_{key}_shared_libraries {len(libraries)} md5 {digest}")
    lines.append(f"tool_{key}_c_library {libc()}")
    return lines


def machine():
    fields, flags = {}, set()
    with open("/proc/cpuinfo", encoding="utf-8") as handle:
        for line in handle:
            key, _, value = line.partition(":")
            key, value = key.strip(), value.strip()
            if key in ("vendor_id", "cpu family", "model", "model name", "stepping") and key not in fields:
                fields[key] = value
            elif key == "flags" and not flags:
                flags = set(value.split())
    for key in ("vendor_id", "cpu family", "model", "model name"):
        if key not in fields:
            fail(f"/proc/cpuinfo: no '{key}'")
    if not flags:
        fail("/proc/cpuinfo: no flags")
    vector = sorted(flag for flag in flags if flag in ("avx", "avx2", "fma", "f16c", "bmi2")
                    or flag.startswith("avx512") or flag.startswith("amx"))
    return [f"cpu_vendor {fields['vendor_id']}",
            f"cpu_family {fields['cpu family']}",
            f"cpu_model {fields['model']}",
            f"cpu_model_name {fields['model name']}",
            f"cpu_stepping {fields.get('stepping', 'unknown')}",
            f"cpu_vector_flags {' '.join(vector) if vector else 'none'}",
            f"cpu_cores {os.cpu_count()}",
            f"c_library {libc()}"]


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "tool":
        lines = tool(sys.argv[2])
    elif len(sys.argv) == 2 and sys.argv[1] == "machine":
        lines = machine()
    else:
        fail("usage: fingerprint.py tool NAME | fingerprint.py machine")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
