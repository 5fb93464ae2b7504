# ===========================================================================
# hostcmd.py : command lines of the host package for the tests
# ===========================================================================

import os
import re
import subprocess
import sys
import time

HOST = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "host"))

os.environ["PYTHONPATH"] = HOST + os.pathsep + os.environ["PYTHONPATH"] if os.environ.get("PYTHONPATH") else HOST
if HOST not in sys.path:
    sys.path.insert(0, HOST)


def command(module, subcommand):
    """Command of a subcommand. The package's own command line is used once
    it exists, and the module's main until then."""
    if os.path.exists(os.path.join(HOST, "hussar", "__main__.py")):
        return [sys.executable, "-m", "hussar", subcommand]
    return [sys.executable, "-m", f"hussar.{module}", subcommand]


def start_receiver(options, log_path, wait_s=30):
    """Receiver on a free port, its output in log_path. Returns the process
    and the port, or the process and None when no port line appeared."""
    with open(log_path, "w") as log:
        process = subprocess.Popen([*command("receiver", "receive"), "--port", "0", *options], stdout=log,
                                   stderr=subprocess.STDOUT)
    deadline = time.monotonic() + wait_s
    while time.monotonic() < deadline and process.poll() is None:
        with open(log_path) as log:
            found = re.search(r"receive: UDP port (\d+)", log.read())
        if found:
            return process, int(found.group(1))
        time.sleep(0.05)
    if process.poll() is None:
        process.kill()
        process.wait()
    return process, None
