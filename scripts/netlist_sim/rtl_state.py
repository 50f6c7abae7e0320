# ============================================================================
# rtl_state.py : RTL registers from Verilator's elaborated tree
# ============================================================================

import bisect
import json
import os
import re

SKIPPED_KEYWORDS = {"integer", "int", "string", "real", "time", "genvar"}
DFF_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
REFERENCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)((?:\[\d+\])*)$")


class TreeError(Exception):
    pass


class Register:
    """One RTL variable written on a clock edge, with its bits in order."""

    def __init__(self, path, name, words, packed):
        self.path = path
        self.name = name
        self.words = words
        self.packed = packed
        self.offset = 0

    @property
    def width(self):
        if self.packed is None:
            return 1
        msb, lsb = self.packed
        return abs(msb - lsb) + 1

    @property
    def word_list(self):
        if self.words is None:
            return [None]
        first, last = self.words
        step = 1 if last >= first else -1
        return list(range(first, last + step, step))

    @property
    def bits(self):
        return len(self.word_list) * self.width

    def reference(self, word=None):
        prefix = f"{self.path}." if self.path else ""
        return prefix + self.name + (f"[{word}]" if word is not None else "")

    def bit_index(self, word, bit):
        """Position of a bit in the state vector, or None outside the ranges."""
        words = self.word_list
        if word not in words:
            return None
        if self.packed is None:
            if bit is not None:
                return None
            offset = 0
        else:
            msb, lsb = self.packed
            if bit is None or not min(msb, lsb) <= bit <= max(msb, lsb):
                return None
            offset = bit - lsb if msb >= lsb else lsb - bit
        return self.offset + words.index(word) * self.width + offset


# ============================================================================
# Tree reader
# ============================================================================

def walk(node):
    if isinstance(node, dict):
        yield node
        for value in node.values():
            if isinstance(value, (list, dict)):
                yield from walk(value)
    elif isinstance(node, list):
        for item in node:
            yield from walk(item)


def parse_range(text):
    match = re.match(r"^\[?\s*(-?\d+)\s*:\s*(-?\d+)\s*\]?$", text)
    if not match:
        raise TreeError(f"unexpected range {text!r}")
    return int(match.group(1)), int(match.group(2))


class Tree:
    def __init__(self, path, top, skipped_modules=()):
        if not os.path.isfile(path):
            raise TreeError(f"missing RTL tree {path}")
        with open(path) as handle:
            tree = json.load(handle)
        self.types = {node["addr"]: node for node in walk(tree) if node.get("type", "").endswith("DTYPE")}
        self.modules = {node["addr"]: node for node in tree["modulesp"]}
        self.skipped_modules = set(skipped_modules)
        tops = [node for node in tree["modulesp"] if node.get("origName") == top and node.get("isTop", True)]
        if not tops:
            raise TreeError(f"no module {top} in {path}")
        self.registers = []
        self.scopes = {}
        self.aliases = {}
        self.read_scope(tops[0]["stmtsp"], "")
        offset = 0
        for register in self.registers:
            register.offset = offset
            offset += register.bits
        self.state_bits = offset
        self.offsets = [register.offset for register in self.registers]
        self.by_name = {(register.path, register.name): register for register in self.registers}

    def dimensions(self, address):
        """Unpacked word range, packed range and keyword of a data type."""
        node = self.types.get(address)
        if node is None:
            raise TreeError(f"unknown data type {address}")
        if node["type"] == "REFDTYPE":
            return self.dimensions(node["refDTypep"])
        if node["type"] == "UNPACKARRAYDTYPE":
            words = parse_range(node["declRange"])
            inner_words, packed, keyword = self.dimensions(node["refDTypep"])
            if inner_words is not None:
                raise TreeError("arrays of more than one unpacked dimension are not handled")
            return words, packed, keyword
        if node["type"] == "BASICDTYPE":
            packed = parse_range(node["range"]) if "range" in node else None
            return None, packed, node.get("keyword")
        return None, None, node["type"]

    def read_scope(self, items, path):
        """Variables and edge-written registers of a module or generate block."""
        variables = {}
        children = {}
        written = set()
        copies = []
        for item in items:
            kind = item.get("type")
            if kind == "VAR":
                variables[item["addr"]] = item
            elif kind == "ALWAYS" and item.get("keyword") == "cont_assign":
                for node in item.get("stmtsp", []):
                    left, right = node.get("lhsp", [{}])[0], node.get("rhsp", [{}])[0]
                    if node.get("type") == "ASSIGNW" and left.get("type") == right.get("type") == "VARREF":
                        copies.append((left["varp"], right["varp"]))
            elif kind == "CELL":
                module = self.modules.get(item["modp"])
                if module is None:
                    raise TreeError(f"cell {item['name']} has no module")
                if module.get("origName") not in self.skipped_modules:
                    children[item["name"]] = ("module", module)
            elif kind == "GENBLOCK":
                children[item["name"]] = ("block", item)
            elif kind == "ALWAYS" and self.on_edge(item):
                for node in walk(item.get("stmtsp", [])):
                    if node.get("type") == "VARREF" and node.get("access") in ("WR", "RW"):
                        written.add(node["varp"])
        self.scopes[path] = set(children)

        # Registers of this scope, in declaration order
        for address, variable in variables.items():
            if address not in written:
                continue
            words, packed, keyword = self.dimensions(variable["dtypep"])
            if keyword in SKIPPED_KEYWORDS:
                continue
            self.registers.append(Register(path, variable["name"], words, packed))

        # Synthesis may name a flop after a wire that only copies a register
        for left, right in copies:
            if right in written and left in variables and right in variables:
                if self.dimensions(variables[left]["dtypep"]) == self.dimensions(variables[right]["dtypep"]):
                    self.aliases[(path, variables[left]["name"])] = variables[right]["name"]

        for name, (kind, node) in children.items():
            child_path = f"{path}.{name}" if path else name
            if kind == "module":
                self.read_scope(node.get("stmtsp", []), child_path)
            else:
                self.read_scope(node.get("itemsp", []), child_path)

    @staticmethod
    def on_edge(always):
        for sense in walk(always.get("sentreep", [])):
            if sense.get("type") == "SENITEM" and sense.get("edgeType") in ("POS", "NEG", "BOTH"):
                return True
        return False

    # ========================================================================
    # Netlist names
    # ========================================================================

    def resolve(self, flop, prefix=""):
        """State index of the RTL bit that a netlist flop stands for, or None.

        Synthesis names a flop after the register bit, hierarchy joined by
        dots, with the cell kind appended ($_DFF_P_ and the like). An array
        may instead come out flattened as name[0][k], with k counted over
        whole words from index 0 of the array.
        """
        name = DFF_SUFFIX.sub("", flop)
        parts = name.split(".")
        path = prefix
        while parts and parts[0] in self.scopes.get(path, ()):
            path = f"{path}.{parts.pop(0)}" if path else parts.pop(0)
        if not parts:
            return None
        match = REFERENCE.match(".".join(parts))
        if not match:
            return None
        variable = self.aliases.get((path, match.group(1)), match.group(1))
        register = self.by_name.get((path, variable))
        if register is None:
            return None
        indices = [int(index) for index in re.findall(r"\[(\d+)\]", match.group(2))]

        if register.words is None:
            if len(indices) == (0 if register.packed is None else 1):
                return register.bit_index(None, indices[0] if indices else None)
            return None
        if len(indices) == (1 if register.packed is None else 2):
            found = register.bit_index(indices[0], indices[1] if len(indices) > 1 else None)
            if found is not None:
                return found
        if len(indices) == 2 and indices[0] == 0 and register.packed is not None:
            word, bit = divmod(indices[1], register.width)
            msb, lsb = register.packed
            return register.bit_index(word, (lsb + bit) if msb >= lsb else (lsb - bit))
        return None

    def find(self, reference):
        """State indices of every bit of a register given by its path."""
        parts = reference.split(".")
        register = self.by_name.get((".".join(parts[:-1]), parts[-1]))
        if register is None:
            raise TreeError(f"no register {reference} in the RTL")
        return list(range(register.offset, register.offset + register.bits))

    def bit_name(self, index):
        if not 0 <= index < self.state_bits:
            raise TreeError(f"state bit {index} out of range")
        register = self.registers[bisect.bisect_right(self.offsets, index) - 1]
        word_position, bit_position = divmod(index - register.offset, register.width)
        name = register.reference(register.word_list[word_position])
        if register.packed is None:
            return name
        msb, lsb = register.packed
        return f"{name}[{lsb + bit_position if msb >= lsb else lsb - bit_position}]"
