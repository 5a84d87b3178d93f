# ============================================================================
# timer.py : runs the open timer for the hand-off checks
# ============================================================================
"""Runs a Tcl script of this folder in the timer named by HANDOFF_TIMER
(default sta), with settings passed by environment. The script prints its
results as lines 'figure NAME VALUE...'. A run that the timer does not end
with code 0, or that prints no figure, raises TimerError."""

import os
import re
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
TIMER = os.environ.get("HANDOFF_TIMER", "sta")

# What the timer prints on a warning or an error
ALARM = re.compile(r"^(Warning|Error)\b|^\[(WARNING|ERROR)\b")
KIT_READ = "figure kit read"


class TimerError(Exception):
    pass


class Run:
    def __init__(self, lines):
        self.lines = lines
        # The kit's own Liberty files give warnings of their own; only those
        # after the script's 'figure kit read' count.
        start = lines.index(KIT_READ) + 1 if KIT_READ in lines else 0
        self.kit_alarms = [line for line in lines[:start] if ALARM.search(line)]
        self.alarms = [line for line in lines[start:] if ALARM.search(line)]
        self.figures = [line.split()[1:] for line in lines if line.startswith("figure ")]

    def values(self, name):
        return [words[1:] for words in self.figures if words[0] == name]


def run(script, log, settings, timeout=3600):
    """Runs SCRIPT (a file of this folder) and returns a Run; the log is kept."""
    environment = dict(os.environ, HANDOFF_TESTS=HERE, **settings)
    command = [TIMER, "-no_init", "-exit", os.path.join(HERE, script)]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise TimerError(f"no timer '{TIMER}' on the path")
    except subprocess.TimeoutExpired:
        raise TimerError(f"{script} took longer than {timeout} s")
    with open(log, "w") as text:
        text.write(result.stdout)
    if result.returncode != 0:
        raise TimerError(f"{script} ended with code {result.returncode} (see {log})")
    outcome = Run(result.stdout.splitlines())
    if not outcome.figures:
        raise TimerError(f"{script} printed no figure (see {log})")
    return outcome
