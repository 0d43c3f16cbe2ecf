#!/usr/bin/env python3
# Document check

import argparse
import fnmatch
import glob
import io
import os
import re
import subprocess
import sys

try:
    import docutils.core
    import docutils.nodes
except ImportError as error:
    print(f"check-docs: FAIL, cannot import docutils: {error}")
    sys.exit(1)

PREFIX = "check-docs"
RUN_RECORD = re.compile(r"\brun\s+records?\b", re.IGNORECASE)
QUOTED = re.compile(r'\s*"([^"]+)"')
NEXT_QUOTED = re.compile(r'\s*(?:,\s*and|,\s*or|,|and|or)\s*"([^"]+)"')
SECTION_QUOTED = re.compile(r'\s*(?:,\s*|\(\s*)?sections?\s+"([^"]+)"')
SECTION_BARE = re.compile(r"\s*(?:,\s*|\(\s*)?(?:its\s+)?sections?\b")
ROW_IDS = re.compile(r"\s*(?:,\s*|\(\s*)?rows?\s+([A-Z]{1,3}-\d+)(?:\s+(?:to|and)\s+([A-Z]{1,3}-\d+))?")
BARE_ROW = re.compile(r"\brows?\s+([A-Z]{1,3}-\d+)(?:\s+(?:to|and)\s+([A-Z]{1,3}-\d+))?")
ROW_ID = re.compile(r"\b([A-Z]{1,3})-(\d+)\b")
DOCUMENT_WORD = re.compile(r"Comino-ACQ\s+([a-z][\w-]*(?:\s+[a-z][\w-]*){0,4})")
SHELL_STOP = {"&&", "||", ";", "|", ">", ">>", "<", "2>&1"}
OPTIONS_WITH_VALUE = {"-C", "-f", "-o", "-W", "-I", "-l", "--file", "--directory"}


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def normalise(text):
    return re.sub(r"\s+", " ", text).strip()


class Prose:
    def __init__(self, raw, first_line):
        characters = []
        lines = []
        line = first_line if isinstance(first_line, int) else 0
        for character in raw:
            if character.isspace():
                if characters and characters[-1] != " ":
                    characters.append(" ")
                    lines.append(line)
                if character == "\n":
                    line += 1
                continue
            characters.append(character)
            lines.append(line)
        self.text = "".join(characters)
        self.lines = lines
        self.known = isinstance(first_line, int)

    def line(self, position):
        if not self.known or not self.lines:
            return "?"
        return self.lines[min(position, len(self.lines) - 1)]


class Document:
    def __init__(self, root, relative):
        self.relative = relative
        self.path = os.path.join(root, relative)
        self.title = None
        self.headings = []
        self.tree = None
        self.messages = []
        self.error = None

    def load(self):
        try:
            with open(self.path, encoding="utf-8") as stream:
                source = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            self.error = f"cannot read: {error}"
            return
        first = source.splitlines()[0].strip() if source.strip() else ""
        if first and not first.startswith(".."):
            self.title = first

        # Parse with warnings reported, never halted
        stream = io.StringIO()
        settings = {
            "report_level": 2,
            "halt_level": 5,
            "warning_stream": stream,
            "file_insertion_enabled": True,
            "input_encoding": "utf-8",
        }
        try:
            self.tree = docutils.core.publish_doctree(source, source_path=self.path, settings_overrides=settings)
        except Exception as error:
            self.error = f"docutils stopped: {error}"
            return
        # Keep each message with the line that explains it
        lines = stream.getvalue().splitlines()
        for index, line in enumerate(lines):
            if not re.search(r"\((WARNING|ERROR|SEVERE)/\d\)", line):
                continue
            following = lines[index + 1].strip() if index + 1 < len(lines) else ""
            if re.search(r"\((INFO|WARNING|ERROR|SEVERE)/\d\)", following):
                following = ""
            message = f"{line.strip()} {following}".strip()
            if message not in self.messages:
                self.messages.append(message)
        for section in self.tree.findall(docutils.nodes.section):
            titles = [child for child in section.children if isinstance(child, docutils.nodes.title)]
            if titles:
                self.headings.append(normalise(titles[0].astext()))

    def paragraphs(self):
        if self.tree is None:
            return
        for node in self.tree.findall(lambda item: isinstance(item, (docutils.nodes.paragraph, docutils.nodes.line))):
            if any(isinstance(parent, docutils.nodes.system_message) for parent in ancestors(node)):
                continue
            yield Prose(prose_text(node), line_of(node))

    def literals(self):
        if self.tree is None:
            return
        for node in self.tree.findall(docutils.nodes.literal):
            yield literal_line(node), normalise(node.astext())

    def images(self):
        if self.tree is None:
            return
        for node in self.tree.findall(docutils.nodes.image):
            yield line_of(node), node["uri"]


def ancestors(node):
    parent = node.parent
    while parent is not None:
        yield parent
        parent = parent.parent


def line_of(node):
    for item in [node, *ancestors(node)]:
        if getattr(item, "line", None):
            return item.line
    return "?"


def prose_text(node):
    # Blank out literals that hold a quote, so that an example of the
    # citation form is not read as a citation
    if isinstance(node, docutils.nodes.literal):
        text = node.astext()
        if '"' in text or RUN_RECORD.search(text) or "Comino-ACQ" in text:
            return "[literal]" + "\n" * text.count("\n")
        return text
    if isinstance(node, docutils.nodes.Text):
        return str(node)
    return "".join(prose_text(child) for child in node.children)


def literal_line(node):
    base = line_of(node.parent)
    if not isinstance(base, int):
        return base
    before = []
    for child in node.parent.children:
        if child is node:
            break
        before.append(child.astext())
    return base + "".join(before).count("\n")


class Repository:
    def __init__(self, root):
        self.root = root
        self.tracked = set()
        self.tracked_folders = set()
        self.top_level = set()

        # List tracked files
        try:
            output = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True, check=True).stdout
            self.tracked = {name for name in output.decode().split("\0") if name}
        except (OSError, subprocess.CalledProcessError):
            say("git ls-files failed, paths are checked on disk only")
        for name in self.tracked:
            parts = name.split("/")
            for count in range(1, len(parts)):
                self.tracked_folders.add("/".join(parts[:count]))
            self.top_level.add(parts[0])
        for name in os.listdir(root):
            if name != ".git":
                self.top_level.add(name)
        self.top_level.add("build")
        self.extensions = {os.path.splitext(name)[1] for name in self.tracked} - {""}
        self.top_files = {name for name in self.top_level if os.path.isfile(os.path.join(root, name))}

    def exists(self, relative):
        relative = relative.rstrip("/")
        if relative in self.tracked or relative in self.tracked_folders:
            return True
        return os.path.exists(os.path.join(self.root, relative))

    def matches(self, pattern):
        pattern = pattern.rstrip("/")
        if any(fnmatch.fnmatchcase(name, pattern) for name in self.tracked | self.tracked_folders):
            return True
        return bool(glob.glob(os.path.join(self.root, pattern)))


def make_targets(root):
    variables = {}
    targets = set()
    patterns = set()
    for name in ("Makefile", "tools/flow.mk"):
        with open(os.path.join(root, name), encoding="utf-8") as stream:
            text = stream.read()
        lines = re.sub(r"\\\n", " ", text).splitlines()

        # Collect variables first, since rules may name them
        for line in lines:
            if line.startswith("\t") or line.lstrip().startswith("#"):
                continue
            assignment = re.match(r"^\s*(?:override\s+|export\s+)?([A-Za-z_][\w.]*)\s*(\?=|:=|::=|\+=|=)\s*(.*)$", line)
            if assignment:
                variable, operator, value = assignment.groups()
                if operator == "+=":
                    variables[variable] = (variables.get(variable, "") + " " + value).strip()
                elif operator == "?=":
                    variables.setdefault(variable, value.strip())
                else:
                    variables[variable] = value.strip()

        # Read rules and .PHONY lists
        for line in lines:
            if line.startswith("\t") or line.lstrip().startswith("#") or not line.strip():
                continue
            if re.match(r"^\s*(?:override\s+|export\s+)?[A-Za-z_][\w.]*\s*(\?=|:=|::=|\+=|=)", line):
                continue
            if re.match(r"^\s*(-?include|ifeq|ifneq|ifdef|ifndef|else|endif|define|endef|vpath)\b", line):
                continue
            head = split_rule(line)
            if head is None:
                continue
            names, prerequisites = head
            expanded = expand(names, variables)
            if expanded.strip() == ".PHONY":
                for target in expand(prerequisites, variables).split():
                    targets.add(target)
                continue
            for target in expanded.split():
                if "$" in target:
                    continue
                if "%" in target:
                    patterns.add(target)
                else:
                    targets.add(target)
    return targets, patterns


def split_rule(line):
    depth = 0
    for index, character in enumerate(line):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == ":" and depth == 0:
            if line[index + 1:index + 2] == "=":
                return None
            rest = line[index + 1:].lstrip(":")
            rest = rest.split(";")[0]
            if ":" in rest:
                rest = rest.split(":", 1)[1]
            return line[:index], rest
    return None


def expand(text, variables, depth=0):
    if depth > 20:
        return text
    result = []
    index = 0
    while index < len(text):
        if text.startswith("$(", index) or text.startswith("${", index):
            closing = ")" if text[index + 1] == "(" else "}"
            level = 0
            end = index + 1
            while end < len(text):
                if text[end] in "({":
                    level += 1
                elif text[end] in ")}":
                    level -= 1
                    if level == 0:
                        break
                end += 1
            if end >= len(text) or text[end] != closing:
                result.append(text[index:])
                break
            result.append(reference(text[index + 2:end], variables, depth))
            index = end + 1
        else:
            result.append(text[index])
            index += 1
    return "".join(result)


def reference(inner, variables, depth):
    function = re.match(r"^(addprefix|addsuffix)\s+(.*)$", inner, re.DOTALL)
    if function:
        kind, arguments = function.groups()
        affix, _, words = expand(arguments, variables, depth + 1).partition(",")
        if kind == "addprefix":
            return " ".join(affix + word for word in words.split())
        return " ".join(word + affix for word in words.split())
    name = expand(inner, variables, depth + 1)
    if name in variables:
        return expand(variables[name], variables, depth + 1)
    return "$(" + name + ")"


class Checker:
    def __init__(self, root, documents, repository, targets, patterns):
        self.root = root
        self.repository = repository
        self.targets = targets
        self.patterns = patterns
        self.failures = []
        self.unchecked = []

        by_name = {document.relative: document for document in documents}
        self.records = {}
        for document in documents:
            if document.relative.startswith("runs/") and document.relative != "runs/README.rst" and document.title:
                self.records[document.title] = document
        self.titles = {}
        for document in documents:
            if document.title and document.title.startswith("Comino-ACQ"):
                self.titles[document.title] = document
        review = by_name.get("doc/design_review.rst")
        self.rows = set()
        if review is not None and review.tree is not None:
            for row in review.tree.findall(docutils.nodes.row):
                entries = [child for child in row.children if isinstance(child, docutils.nodes.entry)]
                if entries:
                    text = normalise(entries[0].astext())
                    if re.fullmatch(r"[A-Z]{1,3}-\d+", text):
                        self.rows.add(text)
        self.row_prefixes = {row.split("-")[0] for row in self.rows}

    def fail(self, document, line, text):
        self.failures.append(f"{document.relative}:{line}: {text}")
        return 1

    def note(self, document, line, text):
        self.unchecked.append(f"{document.relative}:{line}: {text}")

    def strict(self, document):
        return document.relative == "README.rst" or (
            document.relative.startswith("doc/") and document.relative != "doc/design_review.rst")

    def check_row(self, document, line, first, last):
        failed = 0
        for identifier in [first] + ([last] if last else []):
            if identifier not in self.rows:
                failed += self.fail(document, line, f"row {identifier} is not a row of the design review")
        if last and not failed:
            start, end = first.split("-"), last.split("-")
            if start[0] != end[0] or int(start[1]) > int(end[1]):
                failed += self.fail(document, line, f"rows {first} to {last} are not a range")
        return failed

    def sections(self, text, position):
        section = SECTION_QUOTED.match(text, position)
        if not section:
            return [], position
        headings = [section.group(1)]
        position = section.end()
        more = NEXT_QUOTED.match(text, position) if "sections" in section.group(0) else None
        while more:
            headings.append(more.group(1))
            position = more.end()
            more = NEXT_QUOTED.match(text, position)
        return headings, position

    def unquoted(self, document, line, counts, context):
        if self.strict(document):
            counts["checked"] += 1
            counts["failed"] += self.fail(document, line, f"section not quoted: {context}...")
        else:
            counts["unchecked"] += 1
            self.note(document, line, f"section not quoted: {context}...")

    def citations(self, document):
        counts = {"checked": 0, "failed": 0, "unchecked": 0}
        for prose in document.paragraphs():
            text = prose.text

            # Run records by quoted title and section
            for match in RUN_RECORD.finditer(text):
                line = prose.line(match.start())
                position = match.end()
                quoted = QUOTED.match(text, position)
                if not quoted:
                    context = text[max(0, match.start() - 20):match.end() + 50]
                    if self.strict(document):
                        counts["checked"] += 1
                        counts["failed"] += self.fail(document, line, f"run record not cited as run record \"Title\": ...{context}...")
                    else:
                        counts["unchecked"] += 1
                        self.note(document, line, f"run record not in the quoted form: ...{context}...")
                    continue
                while quoted:
                    title = quoted.group(1)
                    counts["checked"] += 1
                    record = self.records.get(title)
                    sections, position = self.sections(text, quoted.end())
                    if not sections and SECTION_BARE.match(text, position):
                        self.unquoted(document, line, counts, text[match.start():position + 40])
                    if record is None:
                        counts["failed"] += self.fail(document, line, f"no run record is titled \"{title}\"")
                    for heading in sections:
                        if record is not None and heading not in record.headings:
                            counts["failed"] += self.fail(
                                document, line, f"run record \"{title}\" has no section \"{heading}\"")
                    quoted = NEXT_QUOTED.match(text, position)

            # Project documents by title, with a quoted section or a row
            for match in DOCUMENT_WORD.finditer(text):
                line = prose.line(match.start())
                words = match.group(1).split()
                title = None
                for count in range(len(words), 0, -1):
                    candidate = "Comino-ACQ " + " ".join(words[:count])
                    if candidate in self.titles:
                        title = candidate
                        break
                if title is None:
                    rest = text[match.end():match.end() + 30]
                    if re.match(r"\s*(?:,\s*|\(\s*)?(sections?|rows?)\b", rest):
                        counts["checked"] += 1
                        counts["failed"] += self.fail(document, line, f"no project document is titled \"Comino-ACQ {match.group(1)}\"")
                    continue
                target = self.titles[title]
                position = match.start() + len(title)
                sections, _ = self.sections(text, position)
                rows = ROW_IDS.match(text, position)
                if sections:
                    counts["checked"] += 1
                    for heading in sections:
                        if heading not in target.headings:
                            counts["failed"] += self.fail(document, line, f"{title} has no section \"{heading}\"")
                elif rows:
                    counts["checked"] += 1
                    if target.relative != "doc/design_review.rst":
                        counts["failed"] += self.fail(document, line, f"{title} has no rows; rows are the design review's")
                    else:
                        counts["failed"] += self.check_row(document, line, rows.group(1), rows.group(2))
                elif SECTION_BARE.match(text, position):
                    self.unquoted(document, line, counts, text[match.start():position + 50])
                else:
                    counts["checked"] += 1

            # Rows of the design review named without the document
            for match in BARE_ROW.finditer(text):
                line = prose.line(match.start())
                if re.search(r"design review,?\s*$", text[:match.start()]):
                    continue
                counts["checked"] += 1
                counts["failed"] += self.check_row(document, line, match.group(1), match.group(2))
            for match in ROW_ID.finditer(text):
                line = prose.line(match.start())
                if match.group(1) not in self.row_prefixes:
                    continue
                if re.search(r"\brows?\s+(?:[A-Z]{1,3}-\d+\s+(?:to|and)\s+)?$", text[:match.start()]):
                    continue
                counts["checked"] += 1
                if match.group(0) not in self.rows:
                    counts["failed"] += self.fail(document, line, f"{match.group(0)} is not a row of the design review")
        return counts

    def path_candidate(self, word):
        if not word or word.startswith("/") or "..." in word or "$" in word or "=" in word:
            return None
        if re.search(r"[\[\]{}:;,'\"()]", word):
            return None
        word = word[2:] if word.startswith("./") else word
        if "/" in word:
            first = word.split("/")[0]
            if first in self.repository.top_level:
                return word
            if os.path.splitext(word)[1] in self.repository.extensions and re.match(r"^[\w.-]+/", word):
                return word
            return None
        for name in self.repository.top_files:
            stem, extension = os.path.splitext(name)
            if word == name:
                return word
            if extension and word.endswith(extension) and word.startswith(stem + "_"):
                return word
        return None

    def path_exists(self, document, word):
        pattern = re.sub(r"<[^<>]*>", "*", word)
        if any(character in pattern for character in "*?"):
            if self.repository.matches(pattern):
                return True
        elif self.repository.exists(pattern):
            return True
        beside = os.path.relpath(os.path.join(os.path.dirname(document.path), pattern), self.root)
        if not beside.startswith(".."):
            return self.repository.matches(beside) if "*" in pattern else self.repository.exists(beside)
        return False

    def paths(self, document):
        counts = {"checked": 0, "failed": 0, "build": 0}
        for line, text in document.literals():
            if text.startswith("make ") or text == "make":
                continue
            words = text.split()
            if not words:
                continue
            if len(words) > 1 and self.path_candidate(words[0]) is None:
                continue
            for word in words:
                candidate = self.path_candidate(word)
                if candidate is None:
                    continue
                if candidate == "build" or candidate.startswith("build/"):
                    counts["build"] += 1
                    continue
                counts["checked"] += 1
                if not self.path_exists(document, candidate):
                    counts["failed"] += self.fail(document, line, f"``{candidate}`` is neither tracked nor present")
        for line, uri in document.images():
            if "://" in uri:
                continue
            counts["checked"] += 1
            if not os.path.exists(os.path.join(os.path.dirname(document.path), uri)):
                counts["failed"] += self.fail(document, line, f"image {uri} does not exist")
        return counts

    def make_names(self, document):
        counts = {"checked": 0, "failed": 0}
        for line, text in document.literals():
            words = text.split()
            if not words or words[0] != "make":
                continue
            skip = False
            for word in words[1:]:
                if skip:
                    skip = False
                    continue
                if word in SHELL_STOP or word.startswith(">"):
                    break
                if word in OPTIONS_WITH_VALUE:
                    skip = True
                    continue
                if word.startswith("-") or "=" in word or re.fullmatch(r"\d+", word) or "..." in word:
                    continue
                counts["checked"] += 1
                known = word in self.targets or any(fnmatch.fnmatchcase(word, pattern.replace("%", "*")) for pattern in self.patterns)
                if not known:
                    counts["failed"] += self.fail(document, line, f"make target {word} is in neither Makefile nor tools/flow.mk")
        return counts


def document_names(root):
    names = ["README.rst"]
    names += sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "doc", "*.rst")))
    names += sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "runs", "*.rst")))
    names += ["tb/README.rst", "tools/README.rst"]
    return names


def main():
    parser = argparse.ArgumentParser(description="Check the project's documents")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    say(f"documents under {root}")

    # Read every document once, so that citations can be resolved
    documents = [Document(root, name) for name in document_names(root)]
    for document in documents:
        document.load()
    repository = Repository(root)
    try:
        targets, patterns = make_targets(root)
    except OSError as error:
        say(f"cannot read the make files: {error}")
        say("FAIL, make targets unknown")
        return 1
    say(f"{len(targets)} make targets, {len(patterns)} patterns, {len(repository.tracked)} tracked files")
    checker = Checker(root, documents, repository, targets, patterns)
    say(f"{len(checker.records)} run records, {len(checker.titles)} project documents, {len(checker.rows)} design review rows")

    # Check each document and print its counts
    totals = {"rst": 0, "citations": 0, "paths": 0, "targets": 0, "unchecked": 0}
    failed_files = 0
    for document in documents:
        before = len(checker.failures)
        if document.error:
            checker.fail(document, 0, document.error)
            say(f"{document.relative}: FAIL, {document.error}")
            failed_files += 1
            continue
        for message in document.messages:
            message = message.replace(root + os.sep, "")
            checker.failures.append(f"{document.relative}: rst: {message}")
        citations = checker.citations(document)
        paths = checker.paths(document)
        names = checker.make_names(document)
        totals["rst"] += len(document.messages)
        totals["citations"] += citations["checked"]
        totals["paths"] += paths["checked"]
        totals["targets"] += names["checked"]
        totals["unchecked"] += citations["unchecked"]
        verdict = "ok" if len(checker.failures) == before else "FAIL"
        if verdict == "FAIL":
            failed_files += 1
        say(f"{document.relative}: {len(document.messages)} rst messages, "
            f"citations {citations['checked']} ({citations['failed']} failed, {citations['unchecked']} not checked), "
            f"paths {paths['checked']} ({paths['failed']} failed, {paths['build']} under build/ skipped), "
            f"make targets {names['checked']} ({names['failed']} failed): {verdict}")
        for failure in checker.failures[before:]:
            say(f"  {failure}")

    for note in checker.unchecked:
        say(f"not checked: {note}")

    summary = (f"{len(documents)} files, {totals['rst']} rst messages, {totals['citations']} citations, {totals['paths']} paths, "
               f"{totals['targets']} make targets, {totals['unchecked']} mentions not checked")
    if checker.failures:
        say(f"FAIL {len(checker.failures)} failures in {failed_files} of {len(documents)} files; {summary}")
        return 1
    say(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"FAIL, the check itself stopped: {type(error).__name__}: {error}")
        sys.exit(1)
