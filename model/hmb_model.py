import argparse
import sys
import zlib

# ADDRESS MAP
LINES = 8192
LINE_BYTES = 128
SETS = 64
WAYS = 4
WINDOW_BYTES = LINES * LINE_BYTES
SEQ_MODULUS = 128
ADDRESS_MASK = (1 << 64) - 1


class ModelError(Exception):
    pass


def check_range(value, bits, name):
    if not 0 <= value < 1 << bits:
        raise ModelError(f"{name} {value:#x} does not fit in {bits} bits")


def split_address(addr):
    check_range(addr, 17, "client address")
    line = addr >> 4
    return {
        "line": line,
        "set": line & (SETS - 1),
        "tag": line >> 6,
        "entry": addr & 15,
        "row": (addr >> 2) & 3,
        "half": (addr >> 1) & 1,
        "word": addr & 1,
    }


def data_location(way, addr):
    fields = split_address(addr)
    pair = (way + fields["row"]) % 4
    return 2 * pair + fields["half"], (fields["set"] << 2) | way, fields["word"]


def beat_macro(way, beat):
    return 2 * ((way + (beat >> 1)) % 4) + (beat & 1)


def tag_location(way, set_index):
    return way >> 1, set_index, way & 1


def integrity_location(line):
    return line >> 11, line & 0x7FF


def host_address(base, line):
    return (base + line * LINE_BYTES) & ADDRESS_MASK


# CRC-32
def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32(message):
    crc = 0xFFFFFFFF
    for byte in message:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def line_crc(data, line, seq):
    check_range(line, 13, "line")
    check_range(seq, 7, "sequence tag")
    word = (line << 7) | seq
    return crc32(bytes(data) + word.to_bytes(4, "little"))


# DATA PATTERNS
def _xorshift_bytes(seed, count):
    state = seed or 1
    out = bytearray()
    while len(out) < count:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        out += state.to_bytes(4, "little")
    return bytes(out[:count])


def pattern(name, line):
    if name == "zero":
        return bytes(LINE_BYTES)
    if name == "ones":
        return bytes([0xFF] * LINE_BYTES)
    if name == "count":
        return bytes(range(LINE_BYTES))
    if name == "alternate":
        return bytes([0x55, 0xAA] * (LINE_BYTES // 2))
    if name == "first_bit":
        return bytes([1]) + bytes(LINE_BYTES - 1)
    if name == "last_bit":
        return bytes(LINE_BYTES - 1) + bytes([0x80])
    if name == "address":
        return b"".join(((line << 4) | entry).to_bytes(8, "little") for entry in range(16))
    if name == "random":
        return _xorshift_bytes(0x9E3779B9 ^ line, LINE_BYTES)
    raise ModelError(f"unknown data pattern {name!r}")


def beats(data):
    return [int.from_bytes(data[16 * k:16 * k + 16], "little") for k in range(8)]


# REGISTERS
CTRL = 0x000
STATUS = 0x004
BASE_LO = 0x008
BASE_HI = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
POISON_COUNT = 0x018
CHECK_FAIL_COUNT = 0x01C
WB_ERROR_COUNT = 0x020
FIRST_FAIL = 0x028

IRQ_POISON = 1
IRQ_WB_ERROR = 2
IRQ_INIT_DONE = 4

COUNTER_MAX = 0xFFFF

IDLE = "idle"
ACTIVE = "active"
DRAINING = "draining"
INITIALIZING = "initializing"

# A corrupt fill flips bit 0 of byte 0, and an rresp fill ends with SLVERR. A bresp injection
# hits the next writes of the line (write-back, drain or initialization), and the host keeps its
# old data unless the injection lands.
INJECTION_KINDS = ("corrupt", "rresp", "bresp")


def strobe_bits(strobe):
    return sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)


class Way:
    __slots__ = ("valid", "dirty", "tag", "data")

    def __init__(self):
        self.valid = False
        self.dirty = False
        self.tag = 0
        self.data = bytearray(LINE_BYTES)


class HmbModel:
    def __init__(self):
        self.host = {}
        self.integrity = {}
        self.integrity_zeroed = False
        self.injections = []
        self.trace = []
        self.reset_registers()
        self.reset_core()

    # RESETS
    def reset_registers(self):
        self.enable = 0
        self.base_lo = 0
        self.base_hi = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.counters = {POISON_COUNT: 0, CHECK_FAIL_COUNT: 0, WB_ERROR_COUNT: 0}

    def reset_core(self):
        self.state = IDLE
        self.base_copy = 0
        self.init_done = False
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS

    def refuse_reset_in_background_work(self, name):
        # Which lines of a cut-off drain or initialization reached the host depends on timing.
        if self.state in (DRAINING, INITIALIZING):
            raise ModelError(f"{name} while {self.state}: the host contents depend on timing")

    def core_reset(self):
        self.refuse_reset_in_background_work("core reset")
        self.reset_core()
        self.follow_enable()

    def reg_reset(self):
        self.reset_registers()
        self.follow_enable()

    def chip_reset(self):
        self.refuse_reset_in_background_work("chip reset")
        self.reset_registers()
        self.reset_core()

    # CORE STATE
    def base_register(self):
        return (self.base_hi << 32) | self.base_lo

    def follow_enable(self):
        if self.state == IDLE and self.enable:
            self.base_copy = self.base_register()
            self.state = ACTIVE
            self.log(f"active, base {self.base_copy:#x}")
        elif self.state == ACTIVE and not self.enable:
            self.state = DRAINING
            self.log("draining")

    def wait(self):
        if self.state == DRAINING:
            self.drain()
        elif self.state == INITIALIZING:
            self.initialize()
        else:
            return
        self.state = IDLE
        self.follow_enable()

    def drain(self):
        for set_index, ways in enumerate(self.ways):
            for way in ways:
                if way.valid and way.dirty:
                    self.write_back((way.tag << 6) | set_index, way.data)
                way.valid = False
                way.dirty = False
        self.log("drain done")

    def start_init(self):
        self.base_copy = self.base_register()
        self.init_done = False
        self.state = INITIALIZING
        self.log(f"initializing, base {self.base_copy:#x}")

    def initialize(self):
        low = self.base_copy
        high = low + WINDOW_BYTES
        failed = {}
        for injection in self.injections:
            line = injection["line"]
            if injection["kind"] == "bresp" and injection["count"] and line not in failed:
                injection["count"] -= 1
                failed[line] = (injection["lands"], bytes(self.host_line(self.base_copy, line)))

        # Lines written with zeros are dropped from the host map, which reads zero by default.
        for address in [address for address in self.host if low <= address < high]:
            del self.host[address]
        self.integrity = {}
        self.integrity_zeroed = True

        for line, (lands, old) in sorted(failed.items()):
            if not lands:
                self.host[host_address(self.base_copy, line)] = bytearray(old)
            self.log(f"AW line {line:#06x} init, BRESP error")
            self.write_error()

        self.init_done = True
        self.irq_status |= IRQ_INIT_DONE
        self.log("init done")

    # HOST MEMORY AND INTEGRITY
    def host_line(self, base, line):
        return self.host.get(host_address(base, line), bytes(LINE_BYTES))

    def host_read(self, address):
        self.require_quiet("host read")
        check_range(address, 64, "host address")
        if address % 8:
            raise ModelError(f"host address {address:#x} is not 8-byte aligned")
        data = self.host.get(address & ~(LINE_BYTES - 1), bytes(LINE_BYTES))
        offset = address % LINE_BYTES
        return int.from_bytes(data[offset:offset + 8], "little")

    def host_write(self, address, value):
        self.require_quiet("host write")
        check_range(address, 64, "host address")
        check_range(value, 64, "host data")
        if address % 8:
            raise ModelError(f"host address {address:#x} is not 8-byte aligned")
        key = address & ~(LINE_BYTES - 1)
        data = bytearray(self.host.get(key, bytes(LINE_BYTES)))
        offset = address % LINE_BYTES
        data[offset:offset + 8] = value.to_bytes(8, "little")
        self.host[key] = data

    def require_quiet(self, name):
        if self.state in (DRAINING, INITIALIZING):
            raise ModelError(f"{name} while {self.state} depends on timing; wait first")

    def read_integrity(self, line):
        self.require_quiet("integrity read")
        check_range(line, 13, "line")
        return self.integrity_entry(line)

    def integrity_entry(self, line):
        if line in self.integrity:
            return self.integrity[line]
        if self.integrity_zeroed:
            return 0, line_crc(bytes(LINE_BYTES), line, 0)
        raise ModelError(f"integrity entry of line {line:#06x} was never written; initialize the window first")

    def inject(self, kind, line, count=1, lands=0):
        if kind not in INJECTION_KINDS:
            raise ModelError(f"unknown injection {kind!r}")
        check_range(line, 13, "line")
        if count < 1:
            raise ModelError("an injection needs a count of 1 or more")
        self.injections.append({"kind": kind, "line": line, "count": count, "lands": lands})

    def take_injection(self, kind, line):
        for injection in self.injections:
            if injection["kind"] == kind and injection["line"] == line and injection["count"]:
                injection["count"] -= 1
                return injection
        return None

    def unused_injections(self):
        return [injection for injection in self.injections if injection["count"]]

    # FILL AND WRITE-BACK
    def fill(self, line):
        seq, expected = self.integrity_entry(line)
        for attempt in range(3):
            data = bytearray(self.host_line(self.base_copy, line))
            if self.take_injection("corrupt", line):
                data[0] ^= 1
            response_error = self.take_injection("rresp", line) is not None
            passed = not response_error and line_crc(data, line, seq) == expected
            result = "pass" if passed else ("RRESP error" if response_error else "CRC fail")
            address = host_address(self.base_copy, line)
            self.log(f"AR line {line:#06x} at {address:#x} read {attempt + 1}, {result}")
            if passed:
                return data
            self.count(CHECK_FAIL_COUNT)

        self.count(POISON_COUNT)
        self.irq_status |= IRQ_POISON
        self.log(f"line {line:#06x} poisoned")
        return None

    def write_back(self, line, data):
        seq = (self.integrity_entry(line)[0] + 1) % SEQ_MODULUS
        injection = self.take_injection("bresp", line)
        if injection is None or injection["lands"]:
            self.host[host_address(self.base_copy, line)] = bytearray(data)

        # The entry is rewritten whatever the response, so a line the host did not take fails its next check.
        self.integrity[line] = (seq, line_crc(data, line, seq))
        address = host_address(self.base_copy, line)
        self.log(f"AW line {line:#06x} at {address:#x} seq {seq}, {'BRESP error' if injection else 'okay'}")
        if injection:
            self.write_error()

    def write_error(self):
        self.count(WB_ERROR_COUNT)
        self.irq_status |= IRQ_WB_ERROR

    def count(self, counter):
        self.counters[counter] = min(self.counters[counter] + 1, COUNTER_MAX)

    # CACHE
    def lookup(self, line):
        for index, way in enumerate(self.ways[line & (SETS - 1)]):
            if way.valid and way.tag == line >> 6:
                return index
        return None

    def choose_victim(self, set_index):
        for index, way in enumerate(self.ways[set_index]):
            if not way.valid:
                return index
        tree = self.plru[set_index]
        if tree & 1:
            return 3 if tree & 4 else 2
        return 1 if tree & 2 else 0

    def touch(self, set_index, way):
        # Tree bit 0 picks the way pair, bits 1 and 2 the way in pair 0-1 and 2-3; each points at the victim side.
        tree = self.plru[set_index]
        if way < 2:
            tree = (tree | 1) & ~2 | (2 if way == 0 else 0)
        else:
            tree = (tree & ~1) & ~4 | (4 if way == 2 else 0)
        self.plru[set_index] = tree

    def miss(self, line):
        set_index = line & (SETS - 1)
        victim = self.choose_victim(set_index)
        way = self.ways[set_index][victim]
        if way.valid and way.dirty:
            self.write_back((way.tag << 6) | set_index, way.data)
        way.valid = False
        way.dirty = False

        data = self.fill(line)
        if data is None:
            return None
        way.valid = True
        way.tag = line >> 6
        way.data = data
        return victim

    # CLIENT PORTS
    def ready(self, port):
        self.check_port(port)
        return int(self.state == ACTIVE)

    def check_port(self, port):
        if port not in range(4):
            raise ModelError(f"no client port {port}")

    def access(self, port, addr, write=False, data=0, mask=0xFF):
        self.check_port(port)
        if self.state in (DRAINING, INITIALIZING):
            self.wait()
        if self.state != ACTIVE:
            raise ModelError(f"port {port} is never ready because the engine is not enabled")

        check_range(data, 64, "write data")
        check_range(mask, 8, "write mask")
        fields = split_address(addr)
        way_index = self.lookup(fields["line"])
        if way_index is None:
            way_index = self.miss(fields["line"])
            if way_index is None:
                return {"rdata": 0, "error": 1}
        self.touch(fields["set"], way_index)

        way = self.ways[fields["set"]][way_index]
        offset = 8 * fields["entry"]
        if not write:
            return {"rdata": int.from_bytes(way.data[offset:offset + 8], "little"), "error": 0}
        for byte in range(8):
            if mask >> byte & 1:
                way.data[offset + byte] = (data >> (8 * byte)) & 0xFF
        way.dirty = True
        return {"rdata": 0, "error": 0}

    def read(self, port, addr):
        return self.access(port, addr)

    def write(self, port, addr, data, mask=0xFF):
        return self.access(port, addr, True, data, mask)

    def locate(self, addr):
        fields = split_address(addr)
        way = self.lookup(fields["line"])
        result = {"way": -1, "data_macro": -1, "data_address": -1, "word": fields["word"]}
        if way is not None:
            macro, address, word = data_location(way, addr)
            result.update(way=way, data_macro=macro, data_address=address, word=word)
            result["tag_macro"], _, result["tag_field"] = tag_location(way, fields["set"])
        result["integrity_macro"], result["integrity_address"] = integrity_location(fields["line"])
        return result

    # REGISTER ACCESS
    def reg_write(self, offset, value, strobe=0xF):
        check_range(offset, 12, "register address")
        check_range(value, 32, "register data")
        check_range(strobe, 4, "write strobe")
        offset &= 0xFFC
        bits = strobe_bits(strobe)
        if offset == CTRL:
            if strobe & 1:
                self.enable = value & 1
                if value & 2 and not self.enable and self.state == IDLE:
                    self.start_init()
                self.follow_enable()
        elif offset == BASE_LO:
            if not self.enable:
                keep = bits & 0xFFF00000
                self.base_lo = (self.base_lo & ~keep) | (value & keep)
        elif offset == BASE_HI:
            if not self.enable:
                self.base_hi = (self.base_hi & ~bits) | (value & bits)
        elif offset == IRQ_STATUS:
            self.irq_status &= ~(value & bits)
        elif offset == IRQ_ENABLE:
            keep = bits & 7
            self.irq_enable = (self.irq_enable & ~keep) | (value & keep)
        elif offset in self.counters and strobe:
            self.counters[offset] = 0

    def reg_read(self, offset):
        check_range(offset, 12, "register address")
        offset &= 0xFFC
        if offset == CTRL:
            return self.enable
        if offset == STATUS:
            return (int(self.state == ACTIVE) | int(self.state == DRAINING) << 1
                    | int(self.state == INITIALIZING) << 2 | int(self.init_done) << 3)
        if offset == BASE_LO:
            return self.base_lo
        if offset == BASE_HI:
            return self.base_hi
        if offset == IRQ_STATUS:
            return self.irq_status
        if offset == IRQ_ENABLE:
            return self.irq_enable
        if offset in self.counters:
            return self.counters[offset]
        return 0

    def irq(self):
        return int(bool(self.irq_status & self.irq_enable))

    def log(self, text):
        self.trace.append(text)


# CRC VECTORS
CRC_VECTORS = [
    (0x0000, 0, "zero"),
    (0x0001, 0, "zero"),
    (0x1FFF, 0, "zero"),
    (0x0000, 1, "zero"),
    (0x0000, 127, "zero"),
    (0x0000, 0, "ones"),
    (0x0ABC, 42, "ones"),
    (0x0001, 0, "first_bit"),
    (0x0001, 0, "last_bit"),
    (0x0040, 5, "count"),
    (0x07FF, 64, "count"),
    (0x0800, 3, "alternate"),
    (0x1234, 85, "address"),
    (0x1FFF, 127, "address"),
    (0x0555, 17, "random"),
    (0x1AAA, 99, "random"),
]


def crc_vector_lines():
    lines = [
        "// Generated by: python3 model/hmb_model.py --crc-vectors > tests/cases/crc_vectors.txt",
        "// Fields: line, sequence tag, CRC-32, then m_axi_rdata of beats 0 to 7, all hex",
    ]
    for line, seq, name in CRC_VECTORS:
        data = pattern(name, line)
        words = " ".join(f"{beat:032x}" for beat in beats(data))
        lines.append(f"{line:04x} {seq:02x} {line_crc(data, line, seq):08x} {words} // {name}")
    return lines


# SELF-TEST
def self_test():
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    check(crc32(b"123456789") == 0xCBF43926, "CRC-32 check value of '123456789'")
    for line, seq, name in CRC_VECTORS:
        data = pattern(name, line)
        word = ((line << 7) | seq).to_bytes(4, "little")
        check(line_crc(data, line, seq) == zlib.crc32(data + word), f"line CRC against zlib, {name} {line:#x}")

    for way in range(WAYS):
        macros = {data_location(way, entry)[0] for entry in range(0, 16, 2)}
        check(macros == set(range(8)), f"way {way} does not use every data macro once")
        for beat in range(8):
            check(beat_macro(way, beat) == data_location(way, 2 * beat)[0], f"beat {beat} of way {way}")
    places = {data_location(way, (set_index << 4) | entry)[:2]
              for way in range(WAYS) for set_index in range(SETS) for entry in range(0, 16, 2)}
    check(len(places) == 8 * 256, "two halves share a data macro word")

    model = HmbModel()
    model.counters[POISON_COUNT] = COUNTER_MAX - 1
    model.count(POISON_COUNT)
    model.count(POISON_COUNT)
    check(model.reg_read(POISON_COUNT) == COUNTER_MAX, "counter saturation")

    model.integrity[9] = (SEQ_MODULUS - 1, 0)
    model.write_back(9, bytes(LINE_BYTES))
    check(model.integrity[9] == (0, line_crc(bytes(LINE_BYTES), 9, 0)), "sequence tag wrap from 127 to 0")

    for way in model.ways[0]:
        way.valid = True
    for way in range(WAYS):
        model.touch(0, way)
        check(model.choose_victim(0) != way, f"pseudo-LRU picks the way {way} that just hit")

    for text in failures:
        print(f"self-test FAIL: {text}")
    if not failures:
        print("self-test passed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="hmb_engine reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--crc-vectors", action="store_true", help="print the CRC vector file")
    args = parser.parse_args()
    if args.crc_vectors:
        print("\n".join(crc_vector_lines()))
        return 0
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
