"""Runs a timing script of the checks and relays its CHECK lines."""

import os
import shlex
import subprocess


def run(name, script, settings, runner, work):
    """Runs SCRIPT with SETTINGS in the environment; returns the exit code to give."""
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ)
    environment.update({key: " ".join(value) if isinstance(value, list) else str(value)
                        for key, value in settings.items()})
    environment["CHECK_NAME"] = name
    log_path = os.path.join(work, f"{name}.log")
    command = shlex.split(runner) + [os.path.abspath(script)]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=work, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write(f"{error}\n")
            status = 127
    lines = [line.rstrip() for line in open(log_path) if line.startswith("CHECK ")]
    for line in lines:
        print(line)
    failed = any(line.split()[4] != "PASS" for line in lines if len(line.split()) > 4)
    if not lines:
        print(f"CHECK {name} - - FAIL (the timing run ended with {status} and reported nothing, see {log_path})")
        return 1
    if status != 0 and not failed:
        print(f"CHECK {name}_run {status} 0 FAIL (the timing run ended with {status}, see {log_path})")
        return 1
    return 1 if failed or status != 0 else 0


def missing(paths):
    return [path for path in paths if path and not os.path.isfile(path)]
