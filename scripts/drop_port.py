import argparse
import re


def drop_ports(text, names):
    for name in names:
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        ports = [port.strip() for port in header.group(1).split(",")]
        if name not in ports:
            raise SystemExit(f"drop_port: {name} is no port of the top module")
        kept = ", ".join(port for port in ports if port != name)
        text = text[: header.start(1)] + kept + text[header.end(1) :]
        text, count = re.subn(
            rf"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
            rf"\1wire\2{name};",
            text,
            count=1,
            flags=re.M,
        )
        if count != 1:
            raise SystemExit(f"drop_port: no declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(drop_ports(text, arguments.port))


if __name__ == "__main__":
    main()
