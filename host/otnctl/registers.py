import json
import os
import re

from otnctl.session import ProtocolError

ACCESS_CODES = ("RO", "RW", "WO", "W1C")
FIELD_CLASSES = ("plain", "read-only", "live", "w1c", "action")
WRITE_PATHS = ("bridge-address",)

REGISTER_KEYS = {"name", "address", "count", "access", "reset", "live", "fields",
                 "write_path", "write_while"}
FIELD_KEYS = {"name", "bits", "class"}


class ReadbackError(ProtocolError):
    def __init__(self, register, index, written, read, mask):
        self.register = register
        self.index = index
        self.written = written
        self.read = read
        self.mask = mask
        where = register.label(index)
        super().__init__(
            f"{where} read back 0x{read:08x} after a write of 0x{written:08x} "
            f"(plain bits 0x{mask:08x})")


class Field:
    def __init__(self, name, bits, kind):
        self.name = name
        self.bits = bits
        self.kind = kind
        match = re.fullmatch(r"(\d+)(?::(\d+))?", bits)
        if not match:
            raise ValueError(f"field {name}: bad bits {bits!r}")
        self.msb = int(match.group(1))
        self.lsb = int(match.group(2)) if match.group(2) is not None else self.msb
        if not 31 >= self.msb >= self.lsb >= 0:
            raise ValueError(f"field {name}: bits {bits} outside 31:0")
        self.width = self.msb - self.lsb + 1
        self.mask = ((1 << self.width) - 1) << self.lsb

    def extract(self, word):
        return (word & self.mask) >> self.lsb

    def insert(self, value):
        if not 0 <= value < (1 << self.width):
            raise ValueError(f"field {self.name} is {self.width} bits wide, "
                             f"0x{value:x} does not fit")
        return value << self.lsb

    def __repr__(self):
        return f"Field({self.name}, {self.bits}, {self.kind})"


class Register:
    def __init__(self, entry):
        unknown = set(entry) - REGISTER_KEYS
        if unknown:
            raise ValueError(f"register {entry.get('name')}: unknown keys {sorted(unknown)}")
        self.name = entry["name"]
        self.address = int(entry["address"], 16)
        self.count = int(entry["count"])
        self.access = entry["access"]
        self.reset_text = entry["reset"]
        self.reset = None if entry["reset"] == "X" else int(entry["reset"], 16)
        self.live = bool(entry["live"])
        self.write_path = entry.get("write_path")
        self.write_while = entry.get("write_while")
        if self.access not in ACCESS_CODES:
            raise ValueError(f"register {self.name}: unknown access {self.access}")
        if self.count < 1:
            raise ValueError(f"register {self.name}: count {self.count}")
        if self.write_path is not None and self.write_path not in WRITE_PATHS:
            raise ValueError(f"register {self.name}: unknown write path {self.write_path}")

        self.fields = []
        for item in entry["fields"]:
            unknown = set(item) - FIELD_KEYS
            if unknown:
                raise ValueError(f"register {self.name}: field keys {sorted(unknown)}")
            if item["class"] not in FIELD_CLASSES:
                raise ValueError(f"{self.name}.{item['name']}: unknown class {item['class']}")
            self.fields.append(Field(item["name"], item["bits"], item["class"]))
        if not self.fields:
            raise ValueError(f"register {self.name} has no field")
        self._by_name = {}
        used = 0
        for field in self.fields:
            if field.name in self._by_name:
                raise ValueError(f"register {self.name}: field {field.name} twice")
            if used & field.mask:
                raise ValueError(f"register {self.name}: field {field.name} overlaps")
            used |= field.mask
            self._by_name[field.name] = field
        if self.reset is not None and self.reset & ~used:
            raise ValueError(f"register {self.name}: reset value outside its fields")

        self.defined_mask = used
        self.plain_mask = self._mask("plain")
        self.w1c_mask = self._mask("w1c")
        self.action_mask = self._mask("action")
        self.writable_mask = self.plain_mask | self.w1c_mask | self.action_mask

    def _mask(self, kind):
        mask = 0
        for field in self.fields:
            if field.kind == kind:
                mask |= field.mask
        return mask

    def field(self, name):
        try:
            return self._by_name[name]
        except KeyError:
            raise KeyError(f"{self.name} has no field {name}") from None

    def address_of(self, index=0):
        if not 0 <= index < self.count:
            raise ValueError(f"{self.name} has {self.count} element(s), index {index} is outside")
        return self.address + index

    def label(self, index=0):
        return f"{self.name}[{index}]" if self.count > 1 else self.name

    @property
    def end(self):
        return self.address + self.count

    def __repr__(self):
        return f"Register({self.name}, 0x{self.address:05x}, {self.count})"


class Counter:
    def __init__(self, name, group, instance, index, address, description):
        self.name = name
        self.group = group
        self.instance = instance
        self.index = index
        self.address = address
        self.description = description

    def __repr__(self):
        return f"Counter({self.name}, 0x{self.address:05x})"


class Window:
    def __init__(self, name, first, words):
        self.name = name
        self.first = first
        self.words = words

    @property
    def end(self):
        return self.first + self.words


class CounterMap:
    def __init__(self, section):
        self.width = int(section["width"])
        self.layout = section.get("layout", "")
        self.windows = [Window(item["name"], int(item["first"], 16), int(item["words"]))
                        for item in section["windows"]]
        self.groups = section["groups"]
        self.counters = []
        for group in self.groups:
            self.counters.extend(expand_group(group))

        self._by_name = {}
        self._by_word = {}
        for counter in self.counters:
            if counter.name in self._by_name:
                raise ValueError(f"counter {counter.name} twice")
            self._by_name[counter.name] = counter
            for word in (0, 1):
                address = counter.address + word
                if address in self._by_word:
                    raise ValueError(f"counter {counter.name} overlaps "
                                     f"{self._by_word[address][0].name}")
                if self.window_of(address) is None:
                    raise ValueError(f"counter {counter.name} lies outside every window")
                self._by_word[address] = (counter, word)

    def window_of(self, address):
        for window in self.windows:
            if window.first <= address < window.end:
                return window
        return None

    def counter(self, name):
        try:
            return self._by_name[name]
        except KeyError:
            raise KeyError(f"no counter {name}") from None

    def at(self, address):
        return self._by_word.get(address)

    def _words(self, words):
        if isinstance(words, dict):
            merged = {}
            for window in self.windows:
                block = words[window.name]
                if len(block) != window.words:
                    raise ValueError(f"window {window.name} has {window.words} words, "
                                     f"got {len(block)}")
                for offset, value in enumerate(block):
                    merged[window.first + offset] = value
            return merged
        total = sum(window.words for window in self.windows)
        if len(words) != total:
            raise ValueError(f"the counter windows hold {total} words, got {len(words)}")
        merged = {}
        position = 0
        for window in self.windows:
            for offset in range(window.words):
                merged[window.first + offset] = words[position]
                position += 1
        return merged

    def word(self, words, address):
        return self._words(words)[address]

    def values(self, words):
        # words: the windows read in order and joined, or a dict by window name
        merged = self._words(words)
        high_mask = (1 << (self.width - 32)) - 1
        return {counter.name: merged[counter.address]
                | ((merged[counter.address + 1] & high_mask) << 32)
                for counter in self.counters}


def expand_group(group):
    base = int(group["base"], 16)
    stride = int(group["index"]["stride"])
    instance = group.get("instance")
    counters = []
    if instance is None:
        for item in group["counters"]:
            counters.append(Counter(f"{group['name']}.{item['name']}", group["name"], None,
                                    item["index"], base + stride * item["index"],
                                    item["description"]))
        return counters

    total = instance.get("total")
    for value in range(instance["first"], instance["last"] + 1):
        label = "total" if value == total else f"{instance['prefix']}{value}"
        offset = base + instance["stride"] * (value - instance["first"])
        for item in group["counters"]:
            if item.get("total_only") and value != total:
                continue
            counters.append(Counter(f"{label}.{item['name']}", group["name"], value,
                                    item["index"], offset + stride * item["index"],
                                    item["description"]))
    return counters


class RegisterMap:
    def __init__(self, data):
        self.registers = [Register(entry) for entry in data["registers"]]
        self._by_name = {}
        for register in self.registers:
            if register.name in self._by_name:
                raise ValueError(f"register {register.name} twice")
            self._by_name[register.name] = register
        ordered = sorted(self.registers, key=lambda register: register.address)
        for before, after in zip(ordered, ordered[1:]):
            if after.address < before.end:
                raise ValueError(f"{after.name} overlaps {before.name}")
        self._ordered = ordered
        self.counters = CounterMap(data["counters"])
        for counter in self.counters.counters:
            for register in self.registers:
                if register.address <= counter.address + 1 and counter.address < register.end:
                    raise ValueError(f"counter {counter.name} overlaps {register.name}")
        for register in self.registers:
            if register.write_while is not None:
                other, _, field = self.parse(register.write_while)
                if field is None or field.kind != "plain" or other.count != 1:
                    raise ValueError(f"{register.name}: write_while must name a plain field")

    @classmethod
    def load(cls, path=None):
        if path is None:
            path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "regmap.json")
        with open(path) as handle:
            return cls(json.load(handle))

    def register(self, name):
        try:
            return self._by_name[name]
        except KeyError:
            raise KeyError(f"no register {name}") from None

    def at(self, address):
        for register in self._ordered:
            if register.address <= address < register.end:
                return register, address - register.address
        return None

    def parse(self, text):
        text = text.strip()
        if re.fullmatch(r"0[xX][0-9a-fA-F]+", text):
            address = int(text, 16)
            found = self.at(address)
            if found is None:
                counter = self.counters.at(address)
                if counter is not None:
                    raise KeyError(f"0x{address:05x} is counter {counter[0].name} "
                                   f"(word {counter[1]}), not a register")
                raise KeyError(f"no register at 0x{address:05x}")
            return found[0], found[1], None

        match = re.fullmatch(r"([A-Za-z0-9_]+)(?:\[(\d+)\])?(?:\.([A-Za-z0-9_]+))?", text)
        if not match:
            raise ValueError(f"cannot read {text!r} as a register, NAME[index].field or address")
        register = self.register(match.group(1).upper())
        index = int(match.group(2)) if match.group(2) is not None else 0
        register.address_of(index)
        field = register.field(match.group(3).lower()) if match.group(3) else None
        return register, index, field


class Registers:
    def __init__(self, session, regmap=None):
        self.session = session
        self.regmap = regmap if regmap is not None else RegisterMap.load()

    def read(self, name, index=0):
        register = self.regmap.register(name)
        return self.session.read(register.address_of(index))

    def read_field(self, name, field, index=0):
        register = self.regmap.register(name)
        return register.field(field).extract(self.read(name, index))

    def read_block(self, name, first, count):
        register = self.regmap.register(name)
        self._check_span(register, first, count)
        return self.session.read_burst(register.address + first, count)

    def write(self, name, value, index=0, verify=True):
        register = self.regmap.register(name)
        address = register.address_of(index)
        self._check_writable(register)
        self._check_value(register, value)
        self._check_condition(register)
        self.session.write(address, value)
        if verify:
            self._read_back(register, index, value)

    def write_field(self, name, field, value, index=0):
        register = self.regmap.register(name)
        target = register.field(field)
        address = register.address_of(index)
        self._check_writable(register)
        bits = target.insert(value)

        if target.kind == "plain":
            self._check_condition(register)
            current = self.session.read(address)
            word = (current & register.plain_mask & ~target.mask) | bits
            self.session.write(address, word)
            self._read_back(register, index, word)
        elif target.kind == "w1c":
            if bits != target.mask:
                raise ValueError(f"{register.name}.{target.name} is write-1-to-clear, "
                                 f"only 0x{target.mask >> target.lsb:x} clears it")
            self.session.write(address, bits)
        elif target.kind == "action":
            # one write, never merged with the other action fields: every write of such a
            # register starts something, so a merge would repeat the action they hold
            self._check_condition(register)
            word = bits
            if register.plain_mask:
                word |= self.session.read(address) & register.plain_mask
            self.session.write(address, word)
        else:
            raise ValueError(f"{register.name}.{target.name} is {target.kind}")

    def write_block(self, name, first, values, verify=True):
        register = self.regmap.register(name)
        values = list(values)
        self._check_span(register, first, len(values))
        self._check_writable(register)
        for value in values:
            self._check_value(register, value)
        self._check_condition(register)
        self.session.write_burst(register.address + first, values)
        if verify and register.plain_mask:
            read = self.session.read_burst(register.address + first, len(values))
            for offset, (written, got) in enumerate(zip(values, read)):
                if (written ^ got) & register.plain_mask:
                    raise ReadbackError(register, first + offset, written, got,
                                        register.plain_mask)

    def _check_span(self, register, first, count):
        if count < 1 or first < 0 or first + count > register.count:
            raise ValueError(f"{register.name} has {register.count} element(s), "
                             f"{count} from {first} do not fit")

    def _check_writable(self, register):
        if not register.writable_mask:
            raise ValueError(f"{register.name} is read-only")
        if register.write_path == "bridge-address":
            raise ValueError(f"{register.name} changes only with the bridge address, "
                             f"both words in one burst")

    def _check_value(self, register, value):
        if not 0 <= value <= 0xFFFFFFFF:
            raise ValueError(f"0x{value:x} is not a 32-bit value")
        stray = value & ~register.writable_mask
        if stray:
            raise ValueError(f"{register.name} has no writable bit in 0x{stray:08x}")

    def _check_condition(self, register):
        if register.write_while is None:
            return
        other, _, field = self.regmap.parse(register.write_while)
        if not field.extract(self.session.read(other.address)):
            raise ValueError(f"{register.name} is written only while "
                             f"{other.name}.{field.name} is set")

    def _read_back(self, register, index, written):
        if not register.plain_mask:
            return
        got = self.session.read(register.address_of(index))
        if (written ^ got) & register.plain_mask:
            raise ReadbackError(register, index, written, got, register.plain_mask)
