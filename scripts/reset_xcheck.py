#!/usr/bin/env python3
# Reset X-state check

import argparse
import ctypes
import datetime
import fcntl
import glob
import hashlib
import os
import re
import resource
import select
import shlex
import shutil
import signal
import stat
import subprocess
import sys
import time
import traceback

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
harness = os.path.join(root, "tests", "xcheck")
started = time.time()

# Results moved from the private run folder into the work folder
PUBLISHED = ("iverilog.log", "simulation.log", "reset_xcheck.vvp", "netlist.sha256")


class Stop(Exception):
    """The check ends with this FAIL reason and exit status."""

    def __init__(self, reason, status=1):
        super().__init__(reason)
        self.reason = reason
        self.status = status


class Signalled(Exception):
    def __init__(self, number):
        super().__init__(signal.Signals(number).name)
        self.number = number


# Output
# Lines go to stdout and, once the lock is held, to the log file; lines said before that are kept and written first.
class Output:
    def __init__(self):
        self.log = None
        self.early = []
        self.stdout_lost = False

    def say(self, text):
        line = f"reset_xcheck: {text}"
        if self.log:
            try:
                self.log.write(line + "\n")
                self.log.flush()
            except OSError as error:
                self.log = None
                self.say(f"cannot write the log any more ({error}); lines go to stdout only")
        else:
            self.early.append(line)
        if not self.stdout_lost:
            try:
                print(line, flush=True)
            except (BrokenPipeError, OSError):
                self.lose_stdout()

    def lose_stdout(self):
        # The reader of stdout is gone, so that any later write would fail: send both streams nowhere.
        self.stdout_lost = True
        null = os.open(os.devnull, os.O_WRONLY)
        os.dup2(null, 1)
        os.dup2(null, 2)
        os.close(null)

    def reader_gone(self):
        # A pipe whose reader has closed reports an error on its write end.
        if self.stdout_lost:
            return True
        try:
            if not stat.S_ISFIFO(os.fstat(1).st_mode):
                return False
            poller = select.poll()
            poller.register(1, select.POLLERR)
            if poller.poll(0):
                self.lose_stdout()
                return True
        except OSError:
            pass
        return False

    def open_log(self, path):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        self.log = open(path, "w")
        for line in self.early:
            self.log.write(line + "\n")
        self.log.flush()
        self.early = []


output = Output()
say = output.say


def on_signal(number, _frame):
    raise Signalled(number)


def die_with_parent():
    # Runs in the child before exec, so that the tool gets SIGTERM when this script dies, even by SIGKILL
    try:
        ctypes.CDLL(None, use_errno=True).prctl(1, signal.SIGTERM)  # PR_SET_PDEATHSIG
    except (OSError, AttributeError):
        pass


def run(command, log_path, shown, timeout, follow=None):
    # The tool writes log_path in the run's own folder; shown is where the log is once the run ends.
    # follow, if given, is called every half second while the tool runs and once after it ends.
    name = os.path.basename(command[0])
    say(f"{name}: {shlex.join(command)}")
    say(f"{name}: output to {shown}, limit {timeout} s")
    start = time.time()
    try:
        log = open(log_path, "w")
    except OSError as error:
        raise Stop(f"cannot write {log_path}: {error}")
    try:
        with log:
            process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True, preexec_fn=die_with_parent)
    except FileNotFoundError:
        raise Stop(f"{command[0]} not found on PATH ({os.environ.get('PATH', '')})")
    except OSError as error:
        raise Stop(f"cannot start {command[0]}: {error}")
    try:
        while True:
            try:
                status = process.wait(timeout=0.5)
                break
            except subprocess.TimeoutExpired:
                pass
            if follow:
                follow()
            if time.time() - start > timeout:
                stop_group(process)
                raise Stop(f"{name} did not finish within {timeout} s and was killed; see {shown}")
            if output.reader_gone():
                stop_group(process)
                raise Stop(f"the reader of this run's output is gone (its caller was stopped), so {name} was "
                           f"stopped after {time.time() - start:.0f} s", 128 + signal.SIGPIPE)
    except BaseException:
        stop_group(process)
        raise
    seconds = time.time() - start
    if follow:
        follow()
    if status < 0:
        raise Stop(f"{name} was killed by {signal.Signals(-status).name} after {seconds:.0f} s{last_line(log_path)}; "
                   f"see {shown}")
    if status != 0:
        raise Stop(f"{name} exited with {status} after {seconds:.0f} s{last_line(log_path)}; see {shown}")
    say(f"{name}: exited with 0 after {seconds:.0f} s")


def last_line(path):
    try:
        with open(path, errors="replace") as file:
            lines = [line.strip() for line in file if line.strip()]
    except OSError:
        return ""
    return f" (its last line: {lines[-1][:200]})" if lines else " (it printed nothing)"


def version(path):
    # Another Icarus on PATH (/usr/bin holds version 12, which fails to elaborate the kit models) shows here
    try:
        done = subprocess.run([path, "-V"], stdin=subprocess.DEVNULL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"version unknown ({error})"
    return done.stdout.strip().split("\n")[0] or "version unknown"


def stop_group(process):
    if process.poll() is not None:
        return
    for number, grace in ((signal.SIGTERM, 5), (signal.SIGKILL, 5)):
        try:
            os.killpg(process.pid, number)
        except ProcessLookupError:
            return
        try:
            process.wait(timeout=grace)
            return
        except subprocess.TimeoutExpired:
            pass


def read_netlist(path):
    # Read the netlist once, and simulate exactly these bytes, so that a netlist rewritten meanwhile cannot mix in.
    try:
        before = os.stat(path)
        with open(path, "rb") as file:
            data = file.read()
        after = os.stat(path)
    except OSError as error:
        raise Stop(f"cannot read the netlist {path}: {error}")
    if (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns) or len(data) != after.st_size:
        raise Stop(f"the netlist {path} changed while it was read (is synthesis writing it?)")
    try:
        text = data.decode()
    except UnicodeDecodeError as error:
        raise Stop(f"the netlist {path} is not text: {error}")
    if not re.search(r"\bendmodule\s*$", text):
        raise Stop(f"the netlist {path} does not end with endmodule, so it is cut short (is synthesis writing it?)")
    stamp = datetime.datetime.fromtimestamp(after.st_mtime).isoformat(timespec="seconds")
    return data, text, f"{hashlib.sha256(data).hexdigest()}, {len(data)} bytes, written {stamp}"


def cell_types(text):
    types = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
    for found in instance.finditer(text):
        if found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            types.add(found.group(1))
    return types


def kit_models(types, top, folder, platform):
    # Use the kit's own RVT models, renamed for every other threshold voltage in the netlist
    # The kit ships Verilog for RVT only, and cell functions do not depend on the threshold voltage.
    pattern = os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")
    sources = sorted(glob.glob(pattern))
    if len(sources) != 5:
        raise Stop(f"found {len(sources)} RVT cell model files matching {pattern}, expected 5")
    try:
        texts = [open(path).read() for path in sources]
    except OSError as error:
        raise Stop(f"cannot read the kit's cell models: {error}")
    files = list(sources)
    modelled = {name for text in texts for name in re.findall(r"^module\s+(\w+)", text, re.M)}
    for suffix in sorted({name.rsplit("_", 1)[1] for name in types if "_ASAP7_75t_" in name} - {"R"}):
        renamed = os.path.join(folder, f"kit_cells_{suffix}.v")
        with open(renamed, "w") as output_file:
            for text in texts:
                output_file.write(re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text, flags=re.M))
        files.append(renamed)
        modelled |= {name[:-1] + suffix for name in modelled if name.endswith("_ASAP7_75t_R")}
        say(f"models: wrote {renamed} for the {suffix} cells")

    # Model the line stores here, because Icarus cannot parse the specify block of the kit's macro model
    files.append(os.path.join(harness, "fakeram_256x128.v"))
    modelled.add("fakeram_256x128")
    missing = sorted(types - modelled - {top})
    if missing:
        raise Stop(f"no kit model for {', '.join(missing)}")
    return files


# Testbench lines
# Each complete line of the simulation log is said as soon as it appears, and the verdict line is kept.
class Testbench:
    def __init__(self, path):
        self.path = path
        self.offset = 0
        self.partial = b""
        self.verdict = None

    def __call__(self):
        try:
            with open(self.path, "rb") as file:
                file.seek(self.offset)
                data = file.read()
        except OSError:
            return
        self.offset += len(data)
        *complete, self.partial = (self.partial + data).split(b"\n")
        for line in complete:
            self.take(line.decode(errors="replace"))

    def finish(self):
        # Take a last line that has no newline
        self()
        if self.partial:
            self.take(self.partial.decode(errors="replace"))
            self.partial = b""

    def take(self, line):
        if line.strip() in ("reset_xcheck_tb: PASS", "reset_xcheck_tb: FAIL"):
            self.verdict = line.split()[-1]
        elif line.startswith("reset_xcheck_tb:"):
            say(line[len("reset_xcheck_tb:"):].strip())


# Work folder lock
# Two runs on one work folder used to rewrite each other's models and simulation, so a run holds the folder for its
# whole length, builds in a private run folder and moves its results in at the end. A run that finds the lock held
# waits for its turn, up to a limit.
def take_lock(work, wait):
    path = os.path.join(work, "lock")
    handle = open(path, "a+")
    waited = None
    while True:
        try:
            fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            break
        except BlockingIOError:
            if waited is None:
                handle.seek(0)
                holder = " ".join(handle.read().split()) or "another run"
                say(f"work folder {work} is in use by {holder}; waiting up to {wait} s for it")
                waited = time.time()
            if time.time() - waited > wait:
                raise Stop(f"work folder {work} was still in use after {wait} s; give another --work")
            time.sleep(1)
    if waited is not None:
        say(f"work folder {work} is free after {time.time() - waited:.0f} s")
    handle.seek(0)
    handle.truncate()
    handle.write(f"pid {os.getpid()} since {datetime.datetime.now().isoformat(timespec='seconds')}: "
                 f"{shlex.join(sys.argv)}\n")
    handle.flush()
    return handle


def clear_old_runs(work, own):
    # The lock is ours, so any other run folder was left by a run that was killed
    for folder in sorted(glob.glob(os.path.join(work, "run.*"))):
        if folder != own:
            shutil.rmtree(folder, ignore_errors=True)
            say(f"removed {folder}, left by a run that was killed")
    # Leave no result of an earlier run that this one might not replace
    for path in [*glob.glob(os.path.join(work, "kit_cells_*.v")), *(os.path.join(work, name) for name in PUBLISHED)]:
        if os.path.lexists(path):
            os.remove(path)


def publish(private, work):
    # Move the run's results into the work folder, each by one rename
    for name in [*PUBLISHED, *map(os.path.basename, glob.glob(os.path.join(private, "kit_cells_*.v")))]:
        source = os.path.join(private, name)
        if os.path.exists(source):
            os.replace(source, os.path.join(work, name))
    shutil.rmtree(private, ignore_errors=True)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise Stop(f"bad arguments: {message} (usage: {self.format_usage().strip()[7:]})", 2)


def check(arguments):
    say(f"started as pid {os.getpid()}: {shlex.join(sys.argv)}")
    if not arguments.top:
        raise Stop("no top module, give --top or set TOP", 2)

    # Take the work folder, then open the log, so that a waiting run does not empty the log of the one running
    work = os.path.abspath(arguments.work)
    try:
        os.makedirs(work, exist_ok=True)
        lock = take_lock(work, arguments.wait)
    except OSError as error:
        raise Stop(f"cannot use the work folder {work}: {error}")
    if arguments.log:
        try:
            output.open_log(arguments.log)
        except OSError as error:
            raise Stop(f"cannot write the log {arguments.log}: {error}")
    private = os.path.join(work, f"run.{os.getpid()}")
    clear_old_runs(work, private)
    os.makedirs(private)
    say(f"work folder {work}, this run's files in {private} until it ends")
    try:
        return simulate(arguments, work, private)
    finally:
        publish(private, work)
        lock.close()


def simulate(arguments, work, private):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(platform):
        raise Stop(f"no ASAP7 platform at '{platform}', set PLATFORM_DIR or FLOW_HOME")
    needed = [arguments.netlist, *(os.path.join(harness, name) for name in ("reset_xcheck_tb.sv", "fakeram_256x128.v"))]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        raise Stop(f"missing file{'s' * (len(missing) > 1)}: {', '.join(missing)}")
    tools = {tool: shutil.which(tool) for tool in ("iverilog", "vvp")}
    for tool, path in tools.items():
        if not path:
            raise Stop(f"{tool} not found on PATH ({os.environ.get('PATH', '')})")

    data, text, identity = read_netlist(arguments.netlist)
    say(f"netlist {os.path.abspath(arguments.netlist)}: sha256 {identity}")
    netlist = os.path.join(private, "1_synth.v")
    with open(netlist, "wb") as file:
        file.write(data)
    with open(os.path.join(private, "netlist.sha256"), "w") as file:
        file.write(f"{hashlib.sha256(data).hexdigest()}  {os.path.abspath(arguments.netlist)}\n")
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if arguments.top not in modules:
        raise Stop(f"{arguments.netlist} defines module {', '.join(modules) or 'none'}, not the top {arguments.top}")
    say(f"top module {arguments.top}")
    types = cell_types(text)
    if not any(name.startswith("DFF") or name.startswith("SDF") for name in types):
        raise Stop(f"{arguments.netlist} has no flip-flops")
    say(f"{len(types)} cell types in {arguments.netlist}")
    models = kit_models(types, arguments.top, private, platform)

    # Compile and run the testbench
    # Icarus reports the kit models' edge-sensitive ifnone paths as unsupported, which affects no zero-delay result.
    simulation = os.path.join(private, "reset_xcheck.vvp")
    for tool, path in tools.items():
        say(f"tools: {tool} is {path}, {version(path)}")
    run([tools["iverilog"], "-g2012", "-s", "reset_xcheck_tb", f"-DBLOCK_TOP={arguments.top}", "-o", simulation,
         os.path.join(harness, "reset_xcheck_tb.sv"), *models, netlist],
        os.path.join(private, "iverilog.log"), os.path.join(work, "iverilog.log"), 900)
    # Report every line of the testbench as it runs, and its verdict
    log_path = os.path.join(private, "simulation.log")
    testbench = Testbench(log_path)
    run([tools["vvp"], "-n", simulation], log_path, os.path.join(work, "simulation.log"), 900, testbench)
    testbench.finish()
    shown = os.path.join(work, "simulation.log")
    if testbench.verdict is None:
        raise Stop(f"the simulation printed no verdict; see {shown}")
    if testbench.verdict != "PASS":
        raise Stop(f"control outputs are unknown or wrong after reset or in the frames after it; see {shown}")
    return "PASS, control outputs known and at their reset values, and every frame complete"


def finish(status, line):
    for number in (signal.SIGTERM, signal.SIGHUP, signal.SIGINT, signal.SIGQUIT):
        signal.signal(number, signal.SIG_IGN)
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    say(line)
    say(f"exit {status} after {time.time() - started:.0f} s (largest tool {peak} kB)")
    if output.log:
        output.log.close()
    for stream in (sys.stdout, sys.stderr):
        try:
            stream.flush()
        except OSError:
            pass
    os._exit(status)


def main():
    for number in (signal.SIGTERM, signal.SIGHUP, signal.SIGINT, signal.SIGQUIT):
        signal.signal(number, on_signal)
    parser = Parser(description="Reset X-state check of the synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of its own for this check")
    parser.add_argument("--top", default=os.environ.get("TOP"), help="top module of the netlist, by default $TOP")
    parser.add_argument("--log", help="also write every line to this file, once the work folder is taken")
    parser.add_argument("--wait", type=int, default=900, help="seconds to wait for a run that holds the work folder")
    try:
        verdict = check(parser.parse_args())
        finish(0, verdict)
    except Stop as stop:
        finish(stop.status, f"FAIL {stop.reason}")
    except Signalled as stopped:
        finish(128 + stopped.number, f"FAIL stopped by {signal.Signals(stopped.number).name} "
                                     f"(a timeout, or the caller stopping the run)")
    except Exception as error:
        detail = traceback.format_exc()
        for line in detail.rstrip().split("\n"):
            say(f"  {line}")
        finish(1, f"FAIL unexpected error: {type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
