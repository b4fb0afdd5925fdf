import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from hmb_model import HmbModel, ModelError, line_crc, pattern  # noqa: E402


class CaseError(Exception):
    pass


# OPERATIONS
# name: (required fields, optional fields with defaults)
OPERATIONS = {
    "reg_write": (("addr", "data"), {"strb": 0xF}),
    "reg_read": (("addr",), {}),
    "read": (("port", "addr"), {}),
    "write": (("port", "addr", "data"), {"mask": 0xFF}),
    "ready": (("port",), {}),
    "irq": ((), {}),
    "wait": ((), {}),
    "core_reset": ((), {}),
    "reg_reset": ((), {}),
    "chip_reset": ((), {}),
    "inject": (("kind", "line"), {"count": 1, "lands": 0}),
    "host_read": (("address",), {}),
    "host_write": (("address", "data"), {}),
    "integrity": (("line",), {}),
    "locate": (("addr",), {}),
    "crc": (("line", "seq", "pattern"), {}),
}

TEXT_FIELDS = {"kind", "pattern"}

HEX_WIDTHS = {"data": 0, "rdata": 16, "crc": 8, "addr": 0, "address": 0, "line": 4, "mask": 2}


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, str)):
        raise CaseError(f"{where}: {value!r} is not a number")
    if isinstance(value, str):
        try:
            return int(value, 0)
        except ValueError:
            raise CaseError(f"{where}: {value!r} is not a number") from None
    return value


def parse_operation(entry, index):
    where = f"op {index}"
    if not isinstance(entry, dict) or entry.get("op") not in OPERATIONS:
        raise CaseError(f"{where}: unknown operation {entry!r}")
    required, optional = OPERATIONS[entry["op"]]
    unknown = set(entry) - {"op"} - set(required) - set(optional)
    missing = set(required) - set(entry)
    if unknown or missing:
        raise CaseError(f"{where}: unknown fields {sorted(unknown)}, missing fields {sorted(missing)}")
    fields = {}
    for key, value in entry.items():
        if key == "op":
            continue
        if key in TEXT_FIELDS:
            if not isinstance(value, str):
                raise CaseError(f"{where}: {key} must be text")
            fields[key] = value
        else:
            fields[key] = number(value, f"{where} {key}")
    for key, value in optional.items():
        fields.setdefault(key, value)
    return entry["op"], fields


def apply(model, name, fields):
    if name == "reg_write":
        model.reg_write(fields["addr"], fields["data"], fields["strb"])
    elif name == "reg_read":
        return {"data": model.reg_read(fields["addr"])}
    elif name == "read":
        return model.read(fields["port"], fields["addr"])
    elif name == "write":
        return model.write(fields["port"], fields["addr"], fields["data"], fields["mask"])
    elif name == "ready":
        return {"ready": model.ready(fields["port"])}
    elif name == "irq":
        return {"irq": model.irq()}
    elif name == "wait":
        model.wait()
    elif name == "core_reset":
        model.core_reset()
    elif name == "reg_reset":
        model.reg_reset()
    elif name == "chip_reset":
        model.chip_reset()
    elif name == "inject":
        model.inject(fields["kind"], fields["line"], fields["count"], fields["lands"])
    elif name == "host_read":
        return {"data": model.host_read(fields["address"])}
    elif name == "host_write":
        model.host_write(fields["address"], fields["data"])
    elif name == "integrity":
        seq, crc = model.read_integrity(fields["line"])
        return {"seq": seq, "crc": crc}
    elif name == "locate":
        return model.locate(fields["addr"])
    elif name == "crc":
        return {"crc": line_crc(pattern(fields["pattern"], fields["line"]), fields["line"], fields["seq"])}
    return None


def show(values):
    parts = []
    for key, value in values.items():
        if key in HEX_WIDTHS and isinstance(value, int):
            parts.append(f"{key}={value:#0{HEX_WIDTHS[key] + 2}x}" if HEX_WIDTHS[key] else f"{key}={value:#x}")
        else:
            parts.append(f"{key}={value}")
    return " ".join(parts)


# CASE RUNNER
def run_case(path, trace):
    case = json.loads(path.read_text())
    if not isinstance(case, dict) or set(case) - {"title", "ops", "expect"} or "ops" not in case:
        raise CaseError("a case is an object with 'ops' and optional 'title' and 'expect'")
    operations = [parse_operation(entry, index) for index, entry in enumerate(case["ops"])]
    expected = case.get("expect")
    if expected is not None and not isinstance(expected, list):
        raise CaseError("'expect' must be a list")

    print(f"== {path.name}: {case.get('title', '')}")
    model = HmbModel()
    responses = []
    for index, (name, fields) in enumerate(operations):
        try:
            response = apply(model, name, fields)
        except ModelError as error:
            raise CaseError(f"op {index} {name}: {error}") from None
        if trace:
            for text in model.trace:
                print(f"       . {text}")
        model.trace.clear()
        if response is not None:
            print(f"{index:5d} {name:<10} {show(fields)} -> {show(response)}")
            responses.append((index, name, response))

    unused = model.unused_injections()
    if unused:
        raise CaseError(f"injections never taken: {unused}")
    if expected is None:
        return True
    return compare(responses, expected)


def compare(responses, expected):
    if len(expected) != len(responses):
        print(f"MISMATCH: {len(expected)} expected responses, the model gave {len(responses)}")
        return False
    passed = True
    for (index, name, response), wanted in zip(responses, expected):
        if not isinstance(wanted, dict) or not set(wanted) <= set(response):
            raise CaseError(f"expectation for op {index} {name} must use the keys {sorted(response)}")
        for key, value in wanted.items():
            value = number(value, f"expectation for op {index} {key}")
            if response[key] != value:
                print(f"MISMATCH op {index} {name}: {key} expected {value:#x}, model {response[key]:#x}")
                passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description="run hmb_engine cases through the reference model")
    parser.add_argument("cases", nargs="*", type=pathlib.Path)
    parser.add_argument("--trace", action="store_true", help="print host traffic and state changes")
    args = parser.parse_args()
    if not args.cases:
        print("no case files given")
        return 2

    status = 0
    for path in args.cases:
        try:
            passed = run_case(path, args.trace)
        except (OSError, json.JSONDecodeError, CaseError) as error:
            print(f"ERROR {path}: {error}")
            status = 2
            continue
        print(f"{'PASS' if passed else 'FAIL'} {path.name}")
        if not passed and status == 0:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
