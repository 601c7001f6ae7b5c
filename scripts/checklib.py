import subprocess
import sys
from pathlib import Path


# Shared by the own checks: exit 2 means the check could not run, which is never a pass.
class Check:
    def __init__(self, name):
        self.name = name

    def give_up(self, message):
        print(f"{self.name}: ERROR {message}")
        sys.exit(2)

    def run(self, command, log, env=None):
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
        if result.returncode != 0:
            tail = Path(log).read_text().splitlines()[-15:]
            self.give_up(f"{Path(command[0]).name} failed, see {log}:\n" + "\n".join(tail))
        return Path(log).read_text()
