"""Turn a command protocol counterexample into the event lines that host_tb reads.

Each output line holds six integers: event code, then its arguments (zero when unused).
"""

import re
import sys

SEND, DUPLICATE, LOSE_REQUEST, LOSE_RESPONSE, DELIVER, RECEIVE, PORT_RESET, HOST_RESTART, END = range(1, 10)
OPCODES = {"Activate": 4, "WeightWrite": 3, "RegisterWrite": 2}
VIOLATIONS = {
    "a stale or repeated command changed the array state": "stale_change",
    'invariant "host view of the array is correct" failed': "host_view",
    "the outstanding request was rejected": "outstanding_rejected",
    "response to another command": "other_opcode",
    "refusal of a command that cannot be refused": "refusal",
}


def number(token):
    return int(token[1:])


def convert(text):
    """Return (scope, violation check, event lines); raise ValueError on any line not understood."""
    scope = violation = None
    events = []
    ended = False
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        fields = dict(word.split("=", 1) for word in words[1:] if "=" in word)
        head = words[0]
        if head in ("model", "mutant"):
            continue
        if head == "violation":
            text_of_violation = line[len("violation "):]
            if text_of_violation not in VIOLATIONS:
                raise ValueError(f"unknown violation: {text_of_violation}")
            violation = VIOLATIONS[text_of_violation]
        elif head == "scope":
            scope = words[1]
        elif head == "send":
            events.append([SEND, number(words[1]), int(fields["session"]), int(fields["sequence"]),
                           OPCODES[fields["opcode"]], int(fields.get("bank", 0)) + 2 * (fields.get("value") == "true")])
        elif head == "duplicate" and words[1].startswith("R"):
            events.append([DUPLICATE, number(words[1]), number(fields["of"]), 0, 0, 0])
        elif head in ("lose", "expire", "duplicate") and words[1].startswith("A"):
            if head == "duplicate":
                raise ValueError(f"duplicated responses are not replayed: {line}")
            events.append([LOSE_RESPONSE, number(words[1]), 0, 0, 0, 0])
        elif head in ("lose", "expire"):
            events.append([LOSE_REQUEST, number(words[1]), 0, 0, 0, 0])
        elif head == "deliver":
            response = fields["response"]
            events.append([DELIVER, number(words[1]), 0 if response == "lost" else number(response),
                           int("sent_before_reset" in words), 0, 0])
        elif head == "receive":
            events.append([RECEIVE, number(words[1]), 0, 0, 0, 0])
        elif head == "port_reset":
            events.append([PORT_RESET, 0, 0, 0, 0, 0])
        elif head == "host_restart":
            events.append([HOST_RESTART, int(fields["session"]), int(fields["first_sequence"]), 0, 0, 0])
        elif head == "end":
            events.append([END, 0, 0, 0, 0, 0])
            ended = True
        else:
            raise ValueError(f"line not understood: {line}")
    if scope not in ("port", "host") or violation is None or not ended:
        raise ValueError("case without scope, violation or end")
    return scope, violation, events


def main():
    scope, violation, events = convert(open(sys.argv[1]).read())
    with open(sys.argv[2], "w") as out:
        for event in events:
            out.write(" ".join(str(value) for value in event) + "\n")
    print(scope, violation)


if __name__ == "__main__":
    main()
