#!/usr/bin/env python3
"""Write a copy of a scan groups file with one port moved to the next group, for the port group check's bad case."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: move_port_group.py GROUPS PORT OUT")
        return 2
    source, port, out = sys.argv[1:]
    text = open(source).read()
    pattern = re.compile(r"^set scan_group_(inputs|outputs)\((\d)\) \{(.*)\}$", re.M)
    lines = {(m[1], int(m[2])): m[3] for m in pattern.finditer(text)}
    names = {key: re.findall(r"\{[^}]*\}|\S+", value) for key, value in lines.items()}
    found = [key for key, value in names.items() if port in value]
    if len(lines) != 8 or len(found) != 1:
        print(f"move_port_group: {source} holds {len(lines)} group lines and {port} in {len(found)} of them")
        return 1
    kind, group = found[0]
    names[(kind, group)].remove(port)
    names[(kind, (group + 1) % 4)].append(port)
    def line(match):
        return f"set scan_group_{match[1]}({match[2]}) {{{' '.join(names[(match[1], int(match[2]))])}}}"
    with open(out, "w") as stream:
        stream.write(pattern.sub(line, text))
    print(f"move_port_group: {port} from group {group} to {(group + 1) % 4} ({kind})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
