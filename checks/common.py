import os
import re
import subprocess
import sys
from pathlib import Path

DESIGN = os.environ.get("DESIGN", "vfe")
os.environ.setdefault("PLATFORM_DIR", os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")
THREADS = "4"
PLACED_STAGES = ["spares", "resize", "detail_place", "cts", "global_route", "detail_route", "final"]


class Failure(Exception):
    pass


def build_folder():
    return Path(os.environ.get("BUILD", "build"))


def work_folder(name):
    folder = Path(os.environ.get("CHECKS_WORK", build_folder() / "checks")) / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def database(stage, build=None):
    path = (build or build_folder()) / stage / f"{DESIGN}.odb"
    return path if path.is_file() else None


def latest_database(stages, build=None):
    for stage in reversed(stages):
        path = database(stage, build)
        if path:
            return stage, path
    raise Failure(f"no database among {', '.join(stages)} in {build or build_folder()}")


def run(command, timeout, log, environment=None):
    # every tool's output goes to its log, and the caller reads it back from there
    name = Path(command[0]).name
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout,
                                    stdin=subprocess.DEVNULL, env={**os.environ, **(environment or {})})
    except FileNotFoundError:
        raise Failure(f"{name} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{name} timed out after {timeout} s (log {log})")
    text = Path(log).read_text(errors="replace")
    if result.returncode:
        raise Failure(f"{name} exited with {result.returncode} (log {log})")
    return text


def openroad_python(script, arguments, timeout, log):
    # the same script measures inside openroad; the caller runs under the system python
    return run(["openroad", "-python", "-no_splash", "-threads", THREADS, "-exit", str(script)]
               + [str(argument) for argument in arguments], timeout, log)


def openroad_tcl(script, timeout, log, environment=None):
    return run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", str(script)], timeout, log,
               environment)


def figures(text, required):
    # lines "FIGURE key value ..." from an inner script; a missing key means the report was not read
    found = {}
    for line in text.splitlines():
        match = re.match(r"FIGURE (\S+) (.*)$", line)
        if match:
            found[match[1]] = match[2].split()
    missing = [key for key in required if key not in found]
    if missing:
        raise Failure(f"no figure {', '.join(missing)} in the tool's output")
    return found


def finish(name, body):
    try:
        passed, summary = body()
    except Failure as failure:
        print(f"CHECK {name}: FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"CHECK {name}: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"CHECK {name}: {'PASS' if passed else 'FAIL'} {summary}")
    sys.exit(0 if passed else 1)


def in_openroad():
    try:
        import odb  # noqa: F401
    except ImportError:
        return False
    return True


def physical_only(master):
    # taps, fill and decaps carry no logic and are left out of every cell count
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or \
        master.getType().startswith("ENDCAP") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def open_block(path):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    return tech, design, design.getBlock()
