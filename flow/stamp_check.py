#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ENV = re.compile(r"::env\((\w+)\)")
ENV_BUILT = re.compile(r"::env\(([^)]*[\[$][^)]*)\)")
ENV_PART = re.compile(r"\[string toupper \$(\w+)\]|\$(\w+)")
SOURCE = re.compile(r"^\s*source\s+(\S+)", re.M)
PYTHON_ENV = re.compile(r"""os\.(?:environ\s*\[|environ\.get\(|getenv\()\s*["'](\w+)["']""")
PYTHON_IMPORT = re.compile(r"^\s*(?:from|import)\s+(\w+)", re.M)
PASSED = re.compile(r"""(?<![\w$])([A-Za-z_]\w*)=("[^"]*"|'[^']*'|\S*)""")
AUTOMATIC = {"@", "<", "^", "+", "?", "*", "|"}
SECTIONS = ["# Variables", "# Pattern-specific Variable Values", "# Directories", "# Implicit Rules", "# Files",
            "# VPATH Search Paths"]


class CheckError(Exception):
    pass


def read_listing(path):
    """{stage: (inputs, {setting: value})} from lines 'stage NAME', 'input FILE' and 'setting NAME VALUE'."""
    stages, stage = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "stage" and rest:
                stage = stages.setdefault(rest, ([], {}))
            elif kind == "input" and rest and stage:
                stage[0].append(rest)
            elif kind == "setting" and rest and stage:
                name, _, value = rest.partition(" ")
                stage[1][name] = value
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not stages:
        raise CheckError(f"{path}: no stage")
    return stages


# make's database

class Rule:
    def __init__(self, targets, prerequisites, stem):
        self.targets, self.prerequisites, self.stem, self.recipe = targets, prerequisites, stem, []


def read_database(path):
    """Variables {name: (flavor, raw value)} and rules from the database that make -p prints."""
    lines = open(path).read().split("\n")
    starts = []
    for heading in SECTIONS:
        if heading not in lines:
            raise CheckError(f"{path}: no section '{heading}'")
        starts.append(lines.index(heading))
    variables, define = {}, None
    for number in range(starts[0] + 1, starts[1]):
        line = lines[number]
        if define is not None:
            if line == "endef":
                variables[define[0]] = ("recursive", "\n".join(define[1]))
                define = None
            else:
                define[1].append(line)
        elif line.startswith(("define ", "override define ")):
            define = (line.split()[-1], [])
        elif line and not line.startswith("#"):
            match = re.fullmatch(r"(?:override )?(\S+) (:?:?=) ?(.*)", line)
            if not match:
                raise CheckError(f"{path}:{number + 1}: unparsed variable: {line}")
            variables[match[1]] = ("recursive" if match[2] == "=" else "simple", match[3])
    rules, rule = [], None
    for number in list(range(starts[3] + 1, starts[4])) + list(range(starts[4] + 1, starts[5])):
        line = lines[number]
        if not line:
            rule = None
        elif line.startswith("\t"):
            if rule is None:
                raise CheckError(f"{path}:{number + 1}: recipe line outside a rule")
            rule.recipe.append(line[1:])
        elif line.startswith("#"):
            stem = re.fullmatch(r"#  Implicit/static pattern stem: '(.*)'", line)
            if stem and rule:
                rule.stem = stem[1]
        else:
            match = re.fullmatch(r"(.+?)(?:&:|::|:)(?: (.*))?", line)
            if not match:
                raise CheckError(f"{path}:{number + 1}: unparsed rule: {line}")
            rule = Rule(match[1].split(), (match[2] or "").replace("|", " ").split(), "")
            rules.append(rule)
    if not variables or not rules:
        raise CheckError(f"{path}: no variables or no rules")
    return variables, rules


def references(text):
    """(start, end, body) of every outermost reference in text, skipping $$."""
    found, index = [], 0
    while True:
        index = text.find("$", index)
        if index < 0 or index + 1 >= len(text):
            return found
        opening = text[index + 1]
        if opening == "$":
            index += 2
        elif opening in "({":
            closing = ")" if opening == "(" else "}"
            depth = 0
            for end in range(index + 1, len(text)):
                depth += (text[end] == opening) - (text[end] == closing)
                if depth == 0:
                    break
            else:
                raise CheckError(f"unbalanced reference in: {text.strip()}")
            found.append((index, end + 1, text[index + 2:end]))
            index = end + 1
        else:
            found.append((index, index + 2, opening))
            index += 2


def split_arguments(text):
    """Arguments of a function, split at the commas outside nested references."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        depth += (char in "({") - (char in ")}")
        if char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    return parts + [text[start:]]


FUNCTIONS = {"call", "foreach", "sort", "wildcard", "addprefix", "addsuffix", "subst", "patsubst", "strip", "or", "and", "if",
             "dir", "notdir", "basename", "filter", "filter-out", "firstword", "lastword", "words", "word", "findstring", "value",
             "shell", "error", "warning", "info", "eval", "origin", "flavor", "join", "abspath", "realpath", "suffix"}


def function_of(body):
    name, _, rest = body.partition(" ")
    if name in FUNCTIONS and rest:
        return name, split_arguments(rest)
    return None, None


def pattern_words(pattern, words, keep):
    expression = re.compile(re.escape(pattern).replace("%", "(.*)", 1) if "%" in pattern else re.escape(pattern))
    return [word for word in words if bool(expression.fullmatch(word)) == keep]


class Make:
    """The part of make's expansion that the flow's recipes and settings use."""

    def __init__(self, variables):
        self.variables = variables

    def value(self, name, scope):
        if name in scope:
            return scope[name]
        if len(name) == 2 and name[0] in scope and name[1] in "DF":
            words = scope[name[0]].split()
            return " ".join(os.path.dirname(word) or "." if name[1] == "D" else os.path.basename(word) for word in words)
        flavor, raw = self.variables.get(name, ("simple", ""))
        return raw if flavor == "simple" else self.expand(raw, scope)

    def expand(self, text, scope):
        out, last = [], 0
        for start, end, body in references(text):
            out += [text[last:start], self.reference(body, scope)]
            last = end
        return "".join(out + [text[last:]]).replace("$$", "$")

    def reference(self, body, scope):
        function, arguments = function_of(body)
        if function is None:
            substitution = re.fullmatch(r"([^:]+):([^=]*)=(.*)", body)
            if substitution:
                name, old, new = (self.expand(part, scope) for part in substitution.groups())
                old, new = (part if "%" in part else "%" + part for part in (old, new))
                return self.patsubst(old, new, self.value(name, scope))
            return self.value(self.expand(body, scope), scope)
        if function in ("shell", "error", "eval"):
            raise CheckError(f"cannot evaluate $({body.strip()})")
        if function == "foreach":
            name = self.expand(arguments[0], scope).strip()
            return " ".join(self.expand(arguments[2], {**scope, name: word})
                            for word in self.expand(arguments[1], scope).split())
        if function == "if":
            branch = 1 if self.expand(arguments[0], scope).strip() else 2
            return self.expand(arguments[branch], scope) if branch < len(arguments) else ""
        if function == "or":
            return next((value for value in (self.expand(argument, scope).strip() for argument in arguments) if value), "")
        if function == "value":
            return self.variables.get(arguments[0].strip(), ("", ""))[1]
        values = [self.expand(argument, scope) for argument in arguments]
        words = values[-1].split()
        if function == "call":
            return self.value(values[0].strip(), {**scope, **{str(number): value for number, value in enumerate(values)}})
        if function == "sort":
            return " ".join(sorted(set(words)))
        if function == "wildcard":
            return " ".join(sorted(path for pattern in words for path in glob.glob(pattern)))
        if function == "addprefix":
            return " ".join(values[0] + word for word in words)
        if function == "addsuffix":
            return " ".join(word + values[0] for word in words)
        if function == "subst":
            return values[2].replace(values[0], values[1])
        if function == "patsubst":
            return self.patsubst(values[0].strip(), values[1].strip(), values[2])
        if function == "strip":
            return " ".join(words)
        if function in ("dir", "notdir", "basename", "suffix", "abspath", "realpath"):
            change = {"dir": lambda word: os.path.dirname(word) + "/" if "/" in word else "./",
                      "notdir": os.path.basename, "basename": lambda word: os.path.splitext(word)[0],
                      "suffix": lambda word: os.path.splitext(word)[1], "abspath": os.path.abspath,
                      "realpath": os.path.realpath}[function]
            return " ".join(change(word) for word in words)
        if function in ("filter", "filter-out"):
            patterns = values[0].split()
            return " ".join(word for word in words
                            if any(pattern_words(pattern, [word], True) for pattern in patterns) == (function == "filter"))
        if function == "firstword":
            return words[0] if words else ""
        if function == "lastword":
            return words[-1] if words else ""
        if function == "words":
            return str(len(words))
        if function == "word":
            number = int(values[0])
            return words[number - 1] if number <= len(words) else ""
        if function == "findstring":
            return values[0] if values[0] in values[1] else ""
        raise CheckError(f"cannot evaluate $({function} ...)")

    @staticmethod
    def patsubst(old, new, text):
        expression = re.compile(re.escape(old).replace("%", "(.*)", 1) if "%" in old else re.escape(old))
        out = []
        for word in text.split():
            match = expression.fullmatch(word)
            out.append((new.replace("%", match[1], 1) if "%" in old else new) if match else word)
        return " ".join(out)


def flatten(text, variables):
    """Recipe text with every $(call MACRO,...) replaced by the macro's own text, its $(1)... by the raw arguments."""
    out, last = [], 0
    for start, end, body in references(text):
        function, arguments = function_of(body)
        if function == "call":
            macro = arguments[0].strip()
            if macro not in variables:
                raise CheckError(f"$(call {macro},...) names no macro")
            raw = variables[macro][1]
            for number, argument in enumerate(arguments[1:], 1):
                raw = raw.replace(f"$({number})", flatten(argument, variables))
            out += [text[last:start], flatten(re.sub(r"\$\(\d+\)", "", raw), variables)]
        else:
            out += [text[last:start], text[start:end]]
        last = end
    return "".join(out + [text[last:]])


def words_of(text):
    """Shell words of the text, each reference kept whole."""
    masked, parts, last = [], [], 0
    for start, end, _ in references(text):
        masked += [text[last:start].replace("$$", "\0"), f"\x01{len(parts)}\x01"]
        parts.append(text[start:end])
        last = end
    masked.append(text[last:].replace("$$", "\0"))
    return [re.sub("\x01(\\d+)\x01", lambda match: parts[int(match[1])], word).replace("\0", "$$") for word in "".join(masked).split()]


def bare(word):
    """A shell word without its NAME= or --option= and quotes."""
    return re.sub(r"^(?:[A-Za-z_]\w*=|--[\w-]+=)", "", word).strip("\"'")


# stage checks

class Stage:
    def __init__(self, name, inputs, settings, run_variables, build):
        self.name, self.inputs, self.settings, self.run_variables, self.build = name, inputs, settings, run_variables, build

    def built(self, path):
        full, build = os.path.abspath(path), os.path.abspath(self.build)
        return os.path.commonpath([full, build]) == build

    def own(self, path):
        """A file of the project, whose reads the check follows."""
        return not os.path.isabs(path) and not self.built(path) and os.path.isfile(path)


def script_faults(stage, passed, environment):
    """Every file that the stage's scripts and constraints source and every environment variable that they read."""
    faults, listed, name = [], set(stage.inputs), stage.name
    known = set(stage.settings) | set(stage.run_variables) | set(passed)
    for path in stage.inputs:
        if not stage.own(path) and not path.endswith(".sdc"):
            continue
        text = open(path).read() if os.path.isfile(path) else ""
        reads = set()
        if path.endswith(".tcl"):
            reads = set(ENV.findall(text))
            for built in ENV_BUILT.findall(text):
                reads |= built_names(path, text, built, passed, stage.settings, faults, name)
            for target in SOURCE.findall(text):
                variable = re.fullmatch(r"\$::env\((\w+)\)", target)
                if variable and variable[1] not in stage.settings:
                    faults.append(f"{name}: {path} sources $::env({variable[1]}), which is no setting of the stage")
                files = stage.settings.get(variable[1], "").split() if variable else [target]
                for file in files:
                    if file not in listed:
                        faults.append(f"{name}: {path} sources {file}, which is not among the stage's inputs")
        elif path.endswith(".py"):
            reads = set(PYTHON_ENV.findall(text))
            if len(re.findall(r"\benviron\b|\bgetenv\b", text)) != len(PYTHON_ENV.findall(text)):
                faults.append(f"{name}: {path} reads the environment in a way that the check cannot parse")
            for module in PYTHON_IMPORT.findall(text):
                sibling = os.path.join(os.path.dirname(path), module + ".py")
                if os.path.isfile(sibling) and sibling not in listed:
                    faults.append(f"{name}: {path} imports {sibling}, which is not among the stage's inputs")
        elif path.endswith(".sdc"):
            for target in SOURCE.findall(text):
                if target not in listed:
                    faults.append(f"{name}: {path} sources {target}, which is not among the stage's inputs")
        for read in sorted(reads - known):
            faults.append(f"{name}: {path} reads {read}, which is not among the stage's settings")

        # a setting that the recipe leaves to the environment reaches the script only when make exports it
        for read in sorted(reads & set(stage.settings) - set(passed) - set(stage.run_variables)):
            if read not in environment:
                faults.append(f"{name}: {path} reads {read}, which make does not export")
    for setting, value in stage.settings.items():
        words = value.split()
        if words and all("/" in word and os.path.isfile(word) for word in words):
            for word in words:
                if word not in listed:
                    faults.append(f"{name}: setting {setting} names {word}, which is not among the stage's inputs")
    return faults


def built_names(path, text, built, passed, settings, faults, stage):
    """Names of an environment read built at run time, such as one a corner, from the list that its loop walks."""
    names = {""}
    last = 0
    for match in ENV_PART.finditer(built):
        loop = match[1] or match[2]
        walk = re.search(rf"foreach\s+{loop}\s+\$::env\((\w+)\)", text)
        if not walk:
            faults.append(f"{stage}: {path} reads $::env({built}), whose name the check cannot work out")
            return set()
        values = passed.get(walk[1], settings.get(walk[1], "")).split()
        values = [value.upper() for value in values] if match[1] else values
        names = {name + built[last:match.start()] + value for name in names for value in values}
        last = match.end()
    return {name + built[last:] for name in names if re.fullmatch(r"\w+", name + built[last:])}


def recipe_faults(stage, make, text, scope, via=""):
    """Every make variable that a recipe reads is a setting, a stamped input, a build path or a run variable."""
    faults, listed = [], set(stage.inputs)
    for word in words_of(flatten(text, make.variables)):
        found = references(word)
        if not found:
            continue
        files = make.expand(bare(word), scope).split()
        if files and all(file in listed for file in files):
            continue
        for _, _, body in found:
            faults += reference_faults(stage, make, body, scope, via)
    return faults


def reference_faults(stage, make, body, scope, via):
    function, arguments = function_of(body)
    if function:
        return [fault for argument in arguments for fault in recipe_faults(stage, make, argument, scope, via)]
    name = make.expand(re.sub(r":[^=]*=.*", "", body), scope)
    if name in AUTOMATIC or name in scope or (len(name) == 2 and name[0] in AUTOMATIC):
        return []

    # The build folder holds the flow's own products, which make's prerequisites and their own
    # stamps follow, so paths under BUILD (FINAL, VIEWS, NETLIST...) need no setting.
    if name in stage.settings or name in stage.run_variables or name == "BUILD":
        return []
    files = make.value(name, scope).split()
    if files and all(file in stage.inputs for file in files):
        return []
    flavor, raw = make.variables.get(name, ("simple", ""))
    if flavor == "recursive" and references(raw):
        return recipe_faults(stage, make, raw, scope, f"{via} through $({name})")
    return [f"{stage.name}: the recipe reads $({name}){via}, which is neither a setting of the stage nor a stamped input"]


def consumers(stamp, rules):
    """(target, stem, rule) of the recipes that run when the stamp changes."""
    recipes = {target for rule in rules if rule.recipe for target in rule.targets}
    files = {target for rule in rules if "%" not in rule.targets[0] for target in rule.targets} - recipes
    found = [(rule.targets[0], rule.stem, rule) for rule in rules
             if rule.recipe and "%" not in rule.targets[0] and stamp in rule.prerequisites]
    for rule in rules:
        if not rule.recipe or "%" not in rule.targets[0]:
            continue
        for pattern in rule.targets:
            expression = re.compile(re.escape(pattern).replace("%", "(.+)", 1))
            for file in sorted(files):
                match = expression.fullmatch(file)
                if match and stamp in [prerequisite.replace("%", match[1], 1) for prerequisite in rule.prerequisites]:
                    found.append((file, match[1], rule))
    return found


def recipe_scope(target, stem, rule):
    prerequisites = [prerequisite.replace("%", stem, 1) for prerequisite in rule.prerequisites]
    return {"@": target, "<": prerequisites[0] if prerequisites else "", "^": " ".join(prerequisites),
            "+": " ".join(prerequisites), "*": stem, "?": " ".join(prerequisites), "|": ""}


def stage_faults(stage, make, rules):
    faults = []
    found = consumers(f"{stage.build}/stamps/{stage.name}.sha", rules)
    if not found:
        return [f"{stage.name}: no recipe reads {stage.build}/stamps/{stage.name}.sha"]
    passed = {}
    for target, stem, rule in found:
        scope = recipe_scope(target, stem, rule)
        text = re.sub(r"\\\n\s*", " ", "\n".join(rule.recipe))
        faults += recipe_faults(stage, make, text, scope)
        expanded = make.expand(flatten(text, make.variables), scope)
        passed.update((name, value.strip("\"'")) for name, value in PASSED.findall(expanded))

        # every file of the project that the recipe names, its scripts first among them
        for word in expanded.split():
            for file in bare(word).split():
                if stage.own(file) and file not in stage.inputs:
                    faults.append(f"{stage.name}: the recipe of {target} names {file}, which is not among the stage's inputs")
    return faults + script_faults(stage, passed, os.environ)


def main():
    parser = argparse.ArgumentParser(description="every file and setting that a stage's recipe and scripts read is in its stamp")
    parser.add_argument("listing", help="stages with their inputs and settings, as make writes them")
    parser.add_argument("--database", required=True, help="make's printed database (make -p), for the recipes")
    parser.add_argument("--build", required=True, help="build folder, whose files may not exist yet")
    parser.add_argument("--run-variables", nargs="*", default=[], help="what the flow sets for each run rather than by setting")
    arguments = parser.parse_args()

    try:
        stages = read_listing(arguments.listing)
        variables, rules = read_database(arguments.database)
        make = Make(variables)
        faults = []
        for name, (inputs, settings) in stages.items():
            stage = Stage(name, inputs, settings, arguments.run_variables, arguments.build)
            faults += [f"{name}: input {path} does not exist" for path in inputs if not stage.built(path) and not os.path.isfile(path)]
            faults += stage_faults(stage, make, rules)
    except (OSError, CheckError) as error:
        print(f"stamp_check: FAIL: {error}")
        return 1
    for fault in faults:
        print(f"FAIL     {fault}")
    if faults:
        print(f"stamp_check: FAIL: {len(faults)} reads are not in the stamps")
        return 1
    print(f"stamp_check: pass: {len(stages)} stages, their recipes and scripts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
