#!/usr/bin/env python3
"""Compares the [frozen] exceptions of an ECO's sign-off configuration with the cells that the
ECO stage removed and added, or writes them into the configuration with --write."""
import re
import sys
import tomllib

BEGIN = "# BEGIN GENERATED EXCEPTIONS"
END = "# END GENERATED EXCEPTIONS"


def expected(report_path):
    names = set()
    for line in open(report_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "removed" and len(words) == 2:
            names.add(words[1])
        elif words[0] == "added" and len(words) == 3:
            # Added logic cells change no frozen item; added registers join the clock tree.
            if not words[1].startswith("eco1_"):
                names.add(words[1])
        elif words[0] == "moved":
            sys.exit(f"except: the ECO moved a 1.0 cell: {line.strip()}")
        else:
            sys.exit(f"except: unparsed line in {report_path}: {line.strip()}")
    # Names as the sign-off command prints them, without the DEF's escapes
    return sorted(name.replace("\\", "") for name in names)


def main():
    write = "--write" in sys.argv
    report_path, config_path = [arg for arg in sys.argv[1:] if arg != "--write"]
    names = expected(report_path)
    text = open(config_path).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"except: {config_path} has no generated exception block")
    if write:
        block = "\n".join([BEGIN, "except = ["] + [f'  "{name}",' for name in names] + ["]", END])
        text = re.sub(re.escape(BEGIN) + ".*?" + re.escape(END), lambda _: block, text, flags=re.S)
        open(config_path, "w").write(text)
        print(f"except: wrote {len(names)} names into {config_path}")
        return
    listed = sorted(tomllib.loads(text)["frozen"]["except"])
    if listed != names:
        missing = sorted(set(names) - set(listed))
        extra = sorted(set(listed) - set(names))
        sys.exit(f"except: the configuration differs from the ECO: missing {missing[:5]}, extra {extra[:5]}")
    print(f"except: the {len(names)} exceptions match the ECO's removed and added cells")


if __name__ == "__main__":
    main()
