#!/usr/bin/env python3
"""Make targets, commands and file names that the documents give, at the head and at the release commits."""

import argparse
import fnmatch
import io
import itertools
import os
import re
import shutil
import subprocess
import sys
import tarfile

MAKE_SECONDS = 30
HASH = re.compile(r'\b[0-9a-f]{7}\b')

# A file name given without its folder must be the last part of a file that the checkout tracks or
# that a make rule writes, at the head or at the section's release commit. One that starts with _ must
# end such a name (_typical.lib after rbw_filter_slow.lib).
EXTENSIONS = ('sv', 'v', 'py', 'tcl', 'mk', 'sh', 'sdc', 'lef', 'lib', 'def', 'odb', 'spef', 'gds', 'png', 'csv',
              'rst', 'md', 'txt', 'json', 'toml', 'yaml', 'log', 'patch', 'digests', 'sp', 'vec', 'hex', 'lyp', 'map')
BASENAME = re.compile(r'^[\w.+-]*\.(?:%s)$' % '|'.join(EXTENSIONS))

# literal forms that are not references
PIN = re.compile(r'^_\d+_/\w+$')
NOT_REFERENCES = (
    ('name', re.compile(r'^\$?[\w<>]+(?:[.!][\w<>]*)*(?:\[[\w:]*\])?\*?$')),
    ('number', re.compile(r'^[-+]?\d[\d.,]*$')),
    ('option', re.compile(r'^--?[a-z][\w-]*$')),
    ('table name', re.compile(r'^\[[\w.]+\]$')),
    ('symbol', re.compile(r'^[*+-]$')),
)

# a value that stands for every release of the README's table, as the value of a make variable
PLACEHOLDERS = {'1.x': 'RELEASE'}

# The rules of this check name made-up references, so their recipes are not read.
OWN_RULES = 'check-doc-refs'

# Under -n, make still runs every recipe line that calls make, and expands $(shell) in the lines it prints.
DRY_RUN_HAZARD = re.compile(r'\$[({](?:MAKE[)}]|shell\s)')

ASSIGNMENT = re.compile(r'^[A-Za-z_]\w*=\S*$')
TARGET = re.compile(r'^[\w.][\w.+/%-]*$')
CONTINUED_TARGET = re.compile(r'^[a-z][\w.]*(?:-[\w.]+)+$')
SUFFIX = re.compile(r'^-[a-z][\w.-]*$')
JOINER = re.compile(r'^\s*(?:,|,?\s*and|,?\s*or)\s*$')
WORD_BREAK = re.compile(r'[\s;|&<>()\'"=`,]+')


class Unusable(Exception):
    pass


def clean_environment():
    environment = dict(os.environ)
    for name in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL', 'MAKEOVERRIDES', 'GNUMAKEFLAGS'):
        environment.pop(name, None)
    return environment


def git(repository, *arguments, binary=False):
    result = subprocess.run(['git', '-C', repository, *arguments], capture_output=True)
    if result.returncode != 0:
        raise Unusable(f'git {" ".join(arguments)}: {result.stderr.decode(errors="replace").strip()}')
    return result.stdout if binary else result.stdout.decode()


class Database:
    def __init__(self, folder, assignments):
        # the goal starts with a period, so that it does not become the default goal
        command = ['make', '-p', '-n', '-r', '--no-print-directory', '--eval', '.doc-refs-none: ;', '.doc-refs-none',
                   *assignments]
        try:
            result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=MAKE_SECONDS,
                                    env=clean_environment())
        except subprocess.TimeoutExpired:
            raise Unusable(f'make -pn in {folder} took over {MAKE_SECONDS} s') from None
        if result.returncode != 0:
            lines = result.stderr.strip().splitlines()
            raise Unusable(f'make -pn in {folder} failed: {lines[-1] if lines else result.returncode}')
        self.variables = {}
        self.targets = {}
        self.patterns = []
        self.read(result.stdout)
        self.build = self.variables.get('BUILD', '').strip() or 'build'
        self.written_words = None

    def read(self, text):
        part = None
        lines = text.splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            if re.match(r'^# (Variables|Pattern-specific Variable Values|Directories|Implicit Rules|Files|VPATH .*)$',
                        line):
                part = line[2:]
                index += 1
                continue

            if part == 'Variables':
                define = re.match(r'^define (\S+)$', line)
                if define:
                    end = index + 1
                    while end < len(lines) and lines[end] != 'endef':
                        end += 1
                    self.variables[define.group(1)] = '\n'.join(lines[index + 1:end])
                    index = end + 1
                    continue
                setting = re.match(r'^(?:override )?([^\s#:=]+) (?::=|::=|=|\?=) ?(.*)$', line)
                if setting:
                    self.variables[setting.group(1)] = setting.group(2)
                index += 1
                continue

            if part in ('Implicit Rules', 'Files') and line and not line.startswith(('#', '\t')) and ':' in line:
                not_target = index > 0 and lines[index - 1] == '# Not a target:'
                names, _, prerequisites = line.partition(':')
                prerequisites = prerequisites.lstrip(':&').replace('|', ' ').split()
                recipe, stem = [], ''
                index += 1
                while index < len(lines) and lines[index]:
                    stem_line = re.match(r"^#  Implicit/static pattern stem: '(.*)'$", lines[index])
                    if stem_line:
                        stem = stem_line.group(1)
                    if lines[index].startswith('\t'):
                        recipe.append(lines[index][1:])
                    index += 1
                rule = (prerequisites, '\n'.join(recipe), stem)
                for name in names.split():
                    if part == 'Implicit Rules':
                        self.patterns.append((name, rule))
                    elif not not_target and not name.startswith('.'):
                        self.targets[name] = rule
                continue
            index += 1

    def rule(self, name):
        if name in self.targets:
            return self.targets[name]
        for pattern, (prerequisites, recipe, _) in self.patterns:
            head, percent, tail = pattern.partition('%')
            if percent and name.startswith(head) and name.endswith(tail) and len(name) > len(head) + len(tail):
                stem = name[len(head):len(name) - len(tail)]
                return [word.replace('%', stem) for word in prerequisites], recipe, stem
        return None

    def closure(self, goals):
        stack, seen = list(goals), set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            rule = self.rule(name)
            if rule is not None:
                yield name, rule
                stack.extend(rule[0])

    def hazardous(self, recipe, seen):
        if DRY_RUN_HAZARD.search(recipe) or any(re.match(r'^\s*[@-]*\+', line) for line in recipe.split('\n')):
            return True
        for name in re.findall(r'\$[({](?:call\s+)?([\w.-]+)', recipe):
            if name in self.variables and name not in seen:
                seen.add(name)
                if self.hazardous(self.variables[name], seen):
                    return True
        return False

    # the first rule that make -n of the goals would really run
    def dry_run_hazard(self, goals):
        for name, (_, recipe, _) in self.closure(goals):
            if self.hazardous(recipe, set()):
                return name
        return None

    def expand(self, text, automatic, depth=0):
        def replace(match):
            name = match.group(1) or match.group(2) or match.group(3)
            if name in automatic:
                return automatic[name]
            if name in self.variables and depth < 12:
                return self.expand(self.variables[name], automatic, depth + 1)
            return match.group(0)
        text = text.replace('$$', '\0')
        text = re.sub(r'\$(?:\(([^()$\s,:]+)\)|\{([^{}$\s,:]+)\}|([@<*^?]))', replace, text)
        return text.replace('\0', '$')

    # paths in a rule's recipe, with plain variables expanded; functions stay as written
    def recipe_words(self, name, rule):
        prerequisites, recipe, stem = rule
        automatic = {'@': name, '@D': os.path.dirname(name) or '.', '@F': os.path.basename(name),
                     '<': prerequisites[0] if prerequisites else '', '^': ' '.join(prerequisites), '*': stem}
        words = [word.rstrip('/') for word in WORD_BREAK.split(self.expand(recipe, automatic))]
        return [os.path.normpath(word) for word in words if word and '$' not in word]

    def words(self):
        if self.written_words is None:
            self.written_words = {}
            for name, rule in self.targets.items():
                if not name.startswith(OWN_RULES):
                    for word in self.recipe_words(name, rule):
                        self.written_words.setdefault(word, name)
        return self.written_words

    # a result under the build folder: a target, a path that a recipe names, or a folder above either
    def written(self, path):
        path = os.path.normpath(path)
        if self.rule(path):
            return 'a target'
        for name in self.targets:
            if name.startswith(path + '/'):
                return f'the folder of target {name}'
        for word, target in self.words().items():
            if word == path or word.startswith(path + '/'):
                return f'named in the recipe of {target}'
        return None

    def basenames(self):
        names = {os.path.basename(name) for name in self.targets}
        for prerequisites, _, _ in self.targets.values():
            names.update(os.path.basename(name) for name in prerequisites if self.rule(name))
        names.update(os.path.basename(word) for word in self.words())
        return names

    # The goals' rules make a file that a recipe names other than as its prerequisite, or one inside
    # such a folder where no rule has a target (a tree that a run of its own fills).
    def makes(self, goals, path):
        path = os.path.normpath(path)
        for name, rule in self.closure(goals):
            inputs = {os.path.normpath(word) for word in rule[0]}
            for word in self.recipe_words(name, rule):
                if word in inputs:
                    continue
                if word == path or path.startswith(word + '/') \
                        and not any(target.startswith(word + '/') for target in self.targets):
                    return True
        return False


# the head's checkout or a release commit's extract
class Tree:
    def __init__(self, folder, files, label):
        self.folder = folder
        self.files = set(files)
        self.folders = set()
        for name in self.files:
            while '/' in name:
                name = os.path.dirname(name)
                self.folders.add(name)
        self.tops = {name.split('/')[0] for name in self.files}
        self.label = label
        self.databases = {}

    def database(self, assignments=()):
        key = tuple(sorted(assignments))
        if key not in self.databases:
            self.databases[key] = Database(self.folder, key)
        return self.databases[key]

    def tracked(self, path):
        path = os.path.normpath(path)
        if any(character in path for character in '*?['):
            matches = fnmatch.filter(self.files, path)
            return f'{len(matches)} tracked files' if matches else None
        if path in self.files:
            return 'a tracked file'
        if path in self.folders:
            return 'a folder of tracked files'
        return None


class Literal:
    def __init__(self, document, line, text, kind, scope, unit, row=None):
        self.document = document
        self.line = line
        self.text = text
        self.kind = kind
        self.scope = scope
        self.unit = unit
        self.context = (document, row or unit)
        self.before = ''
        self.end = 0


# reStructuredText units

def heading_style(lines, index):
    if index + 1 >= len(lines):
        return None
    title, under = lines[index].rstrip(), lines[index + 1].rstrip()
    if not title or title[0] in ' \t' or len(under) < max(3, len(title.strip())) or len(set(under)) != 1 \
            or under[0] not in '=-~^"\'`#*+:._':
        return None
    return under[0], index > 0 and lines[index - 1].rstrip() == under


def rst_units(lines):
    styles, units = [], []
    section = ('', 0, 0)
    row = None
    code_indent = skip_indent = None
    literal_block_next = False
    unit, unit_start, unit_kind, unit_indent = [], 0, 'text', 0

    def close():
        nonlocal unit
        if unit:
            units.append((section, row, unit_kind, unit_start, '\n'.join(unit)))
        unit = []

    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        indent = len(line) - len(line.lstrip())

        if code_indent is not None:
            if not stripped or indent > code_indent:
                if stripped:
                    if not unit:
                        unit_start, unit_kind = index + 1, 'code'
                    unit.append(line)
                index += 1
                continue
            close()
            code_indent = None
        if skip_indent is not None:
            if not stripped or indent > skip_indent:
                index += 1
                continue
            skip_indent = None

        style = heading_style(lines, index)
        if style:
            close()
            if style not in styles:
                styles.append(style)
            section = (stripped, styles.index(style), index + 1)
            row = None
            units.append((section, None, 'heading', index + 1, stripped))
            index += 2
            continue
        if stripped and len(set(stripped)) == 1 and len(stripped) >= 3 and heading_style(lines, index + 1):
            index += 1
            continue

        if not stripped:
            close()
            if literal_block_next:
                code_indent = unit_indent
                literal_block_next = False
            index += 1
            continue

        directive = re.match(r'^\s*\.\.\s+([\w-]+)::\s*(.*)$', line)
        if directive:
            close()
            name, argument = directive.group(1), directive.group(2).strip()
            if name in ('code-block', 'code', 'sourcecode'):
                code_indent = indent
            elif name in ('include', 'image', 'figure', 'literalinclude'):
                units.append((section, row, 'file', index + 1, argument))
            else:
                row = None
                if argument:
                    units.append((section, row, 'text', index + 1, argument))
            index += 1
            continue
        if re.match(r'^\s*\.\.(\s|$)', line):
            close()
            skip_indent = indent
            index += 1
            continue
        if re.match(r'^\s*:[\w-]+:', line) and not unit:
            index += 1
            continue

        if re.match(r'^\s*\* - ', line):
            close()
            row = (section[2], index + 1)
        elif re.match(r'^\s*(?:[-*+]|#\.|\d+\.)\s', line):
            close()
        if not unit:
            unit_start, unit_kind, unit_indent = index + 1, 'text', indent
        unit.append(line)
        literal_block_next = stripped.endswith('::')
        index += 1
    close()
    return units


# Markdown units

def markdown_units(lines):
    units = []
    section = ('', 0, 0)
    fence = False
    unit, unit_start = [], 0

    def close(kind='text'):
        nonlocal unit
        if unit:
            units.append((section, None, kind, unit_start, '\n'.join(unit)))
        unit = []

    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith(('```', '~~~')):
            close('code' if fence else 'text')
            fence = not fence
            continue
        if fence:
            if not unit:
                unit_start = number
            unit.append(line)
            continue
        heading = re.match(r'^(#{1,6})\s+(.*)$', line)
        if heading:
            close()
            section = (heading.group(2).strip(), len(heading.group(1)) - 1, number)
            units.append((section, None, 'heading', number, heading.group(2)))
            continue
        if line.lstrip().startswith('|'):
            close()
            if not re.match(r'^\s*\|[\s|:-]+\|\s*$', line):
                for cell in line.strip().strip('|').split('|'):
                    units.append((section, (section[2], number), 'text', number, cell))
            continue
        if not line.strip() or re.match(r'^\s*(?:[-*+]|\d+\.)\s', line):
            close()
        if line.strip():
            if not unit:
                unit_start = number
            unit.append(line)
    close()
    return units


def read_document(path, commits):
    with open(path) as stream:
        lines = stream.read().splitlines()
    markdown = path.endswith('.md')
    units = markdown_units(lines) if markdown else rst_units(lines)

    # A table row that names release commits is bound to them. Otherwise a section is bound to the
    # commits that its heading and its own text name, and to those of its parents but the title.
    rows, sections, parents = {}, {}, {}
    stack = []
    for section, row, kind, _, text in units:
        named = {word for word in HASH.findall(text) if word in commits}
        if kind == 'heading':
            while stack and stack[-1][1] >= section[1]:
                stack.pop()
            parents[section] = stack[-1] if stack else None
            stack.append(section)
        if row:
            rows.setdefault(row, set()).update(named)
        else:
            sections.setdefault(section, set()).update(named)

    def bound(section):
        commits_named = set(sections.get(section, ()))
        parent = parents.get(section)
        while parent is not None and parents.get(parent) is not None:
            commits_named |= sections.get(parent, set())
            parent = parents.get(parent)
        return commits_named

    literals = []
    for position, (section, row, kind, start, text) in enumerate(units):
        if kind == 'heading':
            continue
        scope = tuple(sorted(rows.get(row) or bound(section), key=lambda commit: commits[commit]))
        if kind == 'file':
            literals.append(Literal(path, start, text, 'file', scope, position))
            continue
        if kind == 'code':
            for offset, line in enumerate(text.split('\n')):
                literals.append(Literal(path, start + offset, line.strip(), 'code', scope, position))
            continue

        if markdown:
            for link in re.finditer(r'\]\(([^)\s]+)\)|<img\s[^>]*src="([^"]+)"', text):
                target = link.group(1) or link.group(2)
                if not re.match(r'^[a-z]+:|^#', target):
                    literals.append(Literal(path, start + text[:link.start()].count('\n'), target.split('#')[0],
                                            'file', scope, position))
            spans = re.finditer(r'(?<!`)(`+)(?!`)(.+?)(?<!`)\1(?!`)', text, re.S)
        else:
            spans = re.finditer(r'(``)(?!\s)(.+?)``(?!\w)|(?<![`:\w])(`)([^`]+)`(?![`_])', text, re.S)
        for span in spans:
            body = span.group(2) if span.group(2) is not None else span.group(4)
            literal = Literal(path, start + text[:span.start()].count('\n'), ' '.join(body.split()), 'inline',
                              scope, position, row)
            literal.before = text[:span.start()]
            literal.end = span.end()
            literals.append(literal)
    return literals


class Reference:
    def __init__(self, literal, kind, value, assignments=()):
        self.literal = literal
        self.kind = kind
        self.value = value
        self.assignments = tuple(assignments)
        self.siblings = []
        self.status = None
        self.how = ''


def describe(reference):
    if reference.kind == 'make':
        return ' '.join(['make', *reference.value, *reference.assignments])
    labels = {'path': 'path', 'build': 'build result', 'basename': 'file name', 'file': 'linked file'}
    return f'{labels[reference.kind]} {reference.value}'


def classify_word(word, build):
    if PIN.match(word):
        return 'not', 'pin of a synthesized instance'
    if word == 'Makefile' or '/' in word:
        return ('build' if word.split('/')[0] == build else 'path'), word
    if BASENAME.match(word):
        return 'basename', word
    for form, pattern in NOT_REFERENCES:
        if pattern.match(word):
            return 'not', form
    return None, None


def parse_make(words):
    targets, assignments = [], []
    for word in words[1:]:
        if ASSIGNMENT.match(word):
            assignments.append(word)
        elif TARGET.match(word):
            targets.append(word)
        else:
            return None
    return targets, assignments


# Literals become references. A literal after a make command in the same paragraph, joined to it by a
# comma, "and" or "or", may name a further target (check-view-timing-nominal) or a suffix of the
# command's target (-bad), and a lone VAR=value is an argument of the last make command of its
# paragraph or table row.
def references(literals, tops, build):
    found, unclassified, skipped = [], [], []
    last_make, previous = {}, {}
    for literal in literals:
        text = literal.text
        if literal.kind == 'file':
            found.append(Reference(literal, 'file', text))
            continue

        if literal.kind == 'code':
            words = text.split()
            if words[:1] == ['$']:
                words = words[1:]
            if words[:1] == ['make']:
                parsed = parse_make(words)
                if parsed is None:
                    unclassified.append((literal, 'a make command that does not parse'))
                else:
                    found.append(Reference(literal, 'make', *parsed))
                continue
            for word in words:
                kind, value = classify_word(word, build)
                if kind in ('path', 'build') and value.split('/')[0] in tops | {build}:
                    found.append(Reference(literal, kind, value))
            continue

        words = text.split(' ')
        chained = previous.pop(literal.unit, None)
        joined = chained is not None and JOINER.match(literal.before[chained[1]:].replace('\n', ' '))
        if 'make' in words:
            parsed = parse_make(words) if words[0] == 'make' else None
            if parsed is None:
                unclassified.append((literal, 'contains make but is not a make command of targets and VAR=value'))
                continue
            reference = Reference(literal, 'make', *parsed)
            found.append(reference)
            last_make[literal.context] = reference
            previous[literal.unit] = (reference, literal.end)
            continue
        if len(words) == 1 and ASSIGNMENT.match(text) and text[0].isupper():
            base = last_make.get(literal.context)
            if base is None:
                unclassified.append((literal, 'a make variable with no make command before it in its paragraph'))
                continue
            name = text.split('=')[0]
            assignments = [word for word in base.assignments if word.split('=')[0] != name] + [text]
            found.append(Reference(literal, 'make', base.value, assignments))
            continue
        if joined and len(words) == 1 and (SUFFIX.match(text) or CONTINUED_TARGET.match(text)):
            base = chained[0]
            if SUFFIX.match(text) and len(base.value) != 1:
                unclassified.append((literal, 'a target suffix after a make command of several targets'))
                continue
            target = base.value[0] + text if SUFFIX.match(text) else text
            found.append(Reference(literal, 'make', [target]))
            previous[literal.unit] = (base, literal.end)
            continue

        forms = []
        for word in words:
            kind, value = classify_word(word, build)
            if kind is None:
                unclassified.append((literal, f'"{word}" is neither a reference nor a listed form'))
                forms = None
                break
            if kind == 'not':
                forms.append(value)
            else:
                found.append(Reference(literal, kind, value))
        if forms and len(forms) == len(words):
            skipped.append((literal, ', '.join(sorted(set(forms)))))

    commands = {}
    for reference in found:
        if reference.kind == 'make':
            commands.setdefault(reference.literal.context, []).append(reference)
    for reference in found:
        if reference.kind == 'make':
            reference.siblings = [other for other in commands[reference.literal.context]
                                  if other.value != reference.value]
    return found, unclassified, skipped


class Judge:
    def __init__(self, repository, head, releases, work):
        self.repository = repository
        self.head = head
        self.releases = releases
        self.work = work
        self.trees = {}
        self.dry_runs = {}

    def tree(self, commit):
        if commit not in self.trees:
            try:
                git(self.repository, 'cat-file', '-e', f'{commit}^{{commit}}')
            except Unusable:
                raise Unusable(f'commit {commit} of release {self.releases[commit]} is not in this repository\'s '
                               'history (a shallow clone, or no repository), so its references cannot be checked') \
                    from None
            folder = os.path.join(self.work, commit)
            if not os.path.isdir(folder):
                partial = folder + '.new'
                shutil.rmtree(partial, ignore_errors=True)
                os.makedirs(partial)
                archive = git(self.repository, 'archive', '--format=tar', commit, binary=True)
                with tarfile.open(fileobj=io.BytesIO(archive)) as stream:
                    if hasattr(tarfile, 'data_filter'):
                        stream.extractall(partial, filter='data')
                    else:
                        stream.extractall(partial)
                os.rename(partial, folder)
            files = git(self.repository, 'ls-tree', '-r', '--name-only', commit).splitlines()
            self.trees[commit] = Tree(folder, files, f'{commit} (release {self.releases[commit]})')
        return self.trees[commit]

    def dry_run(self, folder, goals, assignments):
        key = (folder, tuple(goals), tuple(assignments))
        if key not in self.dry_runs:
            command = ['make', '-n', '--no-print-directory', *goals, *assignments]
            try:
                result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=MAKE_SECONDS,
                                        env=clean_environment())
                lines = (result.stderr.strip() or result.stdout.strip()).splitlines()
                last = re.sub(r'^make: \*\*\* |\s+Stop\.$', '', lines[-1]) if lines else f'exit {result.returncode}'
                self.dry_runs[key] = None if result.returncode == 0 else f'make -n failed ({last})'
            except subprocess.TimeoutExpired:
                self.dry_runs[key] = f'make -n took over {MAKE_SECONDS} s'
        return self.dry_runs[key]

    def choices(self, values):
        return placeholder_choices(values, self.releases.values())

    # make -n may stop on an input under the build folder that no rule has as a target, where the same
    # table row or paragraph names a make command whose rules make it
    def made_before(self, tree, fault, siblings):
        missing = re.search(r"No rule to make target '([^']+)'", fault)
        if not missing:
            return None
        path = os.path.normpath(missing.group(1))
        if not path.startswith(tree.database().build + '/'):
            return None
        for sibling in siblings:
            for choice in self.choices(sibling.assignments):
                values = [substitute(word, choice) for word in sibling.assignments]
                if tree.database(values).makes(sibling.value, path):
                    return path, describe(sibling)
        return None

    # each check gives the fault, or None and how the reference was found
    def make(self, tree, targets, assignments, dry, siblings=()):
        hows = []
        for choice in self.choices(assignments):
            values = [substitute(word, choice) for word in assignments]
            database = tree.database(values)
            goals = targets or [database.variables.get('.DEFAULT_GOAL', '').strip()]
            missing = [goal for goal in goals if not goal or database.rule(goal) is None]
            if missing:
                return f'no rule for {", ".join(missing) or "the default goal"} at {tree.label}', None
            hazard = database.dry_run_hazard(goals)
            if hazard or not dry:
                hows.append(f'database, since make -n would run the recipe of {hazard}' if hazard else 'database')
                continue
            fault = self.dry_run(tree.folder, goals, values)
            if fault:
                before = self.made_before(tree, fault, siblings)
                if before is None:
                    return fault, None
                hows.append(f'database, make -n stops on {before[0]}, which {before[1]} makes first')
                continue
            hows.append('make -n')
        return None, sorted(set(hows))

    def path(self, tree, kind, value):
        hows = []
        for choice in self.choices([value]):
            path = substitute(value, choice)
            if kind == 'build':
                assignments = [f'{PLACEHOLDERS[name]}={release}' for name, release in choice.items()]
                how = tree.database(assignments).written(path)
                if how is None:
                    return f'{path} is written by no rule at {tree.label}', None
            else:
                how = tree.tracked(path)
                if how is None:
                    return f'{path} is not in {tree.label}', None
            hows.append(how)
        return None, sorted(set(hows))

    def basename(self, tree, value):
        names = {os.path.basename(name) for name in tree.files} | tree.database().basenames()
        if value.startswith('_'):
            if any(name.endswith(value) for name in names):
                return None, ['the end of a file name']
        elif value in names:
            return None, ['a file name']
        return f'no file named {value} at {tree.label}', None

    def at(self, tree, reference, dry):
        kind, value = reference.kind, reference.value
        if kind == 'make':
            return self.make(tree, value, reference.assignments, dry, reference.siblings)
        if kind == 'basename':
            return self.basename(tree, value)
        if kind == 'file':
            folder = os.path.dirname(os.path.relpath(os.path.abspath(reference.literal.document), self.repository))
            return self.path(tree, 'path', os.path.normpath(os.path.join(folder, value)))
        return self.path(tree, kind, value)

    def judge(self, reference, history):
        fault, hows = self.at(self.head, reference, True)
        if fault is None:
            reference.status, reference.how = 'pass', f'head, {"; ".join(hows)}'
            return
        scope = reference.literal.scope
        if not scope:
            reference.status, reference.how = 'fail', f'{fault}, and the section names no release commit'
            return
        if not history:
            names = ', '.join(f'{commit} (release {self.releases[commit]})' for commit in scope)
            reference.status, reference.how = 'deferred', f'not at the head, left to the history part at {names}'
            return
        faults = [fault]
        for commit in scope:
            tree = self.tree(commit)
            fault, hows = self.at(tree, reference, False)
            if fault is None:
                reference.status, reference.how = 'pass', f'{tree.label}, {"; ".join(hows)}'
                return
            faults.append(fault)
        reference.status, reference.how = 'fail', '; '.join(faults)


# The head's make runs in a copy of the tracked files, so that it judges a clean checkout whatever the
# build folder holds, and can touch nothing in it.
def copy_checkout(repository, folder):
    files = [name for name in git(repository, 'ls-files').splitlines()
             if os.path.lexists(os.path.join(repository, name))]
    shutil.rmtree(folder, ignore_errors=True)
    for name in files:
        target = os.path.join(folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(repository, name), target, follow_symlinks=False)
    return files


def placeholder_choices(values, releases):
    found = [name for name in PLACEHOLDERS if any(name in value for value in values)]
    return [dict(choice) for choice in itertools.product(*[[(name, release) for release in releases]
                                                            for name in found])]


def substitute(text, choice):
    for name, value in choice.items():
        text = text.replace(name, value)
    return text


def release_table(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    releases = {}
    header = None
    section = ''
    for line in lines:
        if line.startswith('#'):
            section, header = line.lstrip('#').strip(), None
            continue
        if section != 'Releases' or not line.startswith('|'):
            continue
        cells = [cell.strip() for cell in line.strip().strip('|').split('|')]
        if header is None:
            header = cells
            continue
        row = dict(zip(header, cells))
        if re.fullmatch(r'[0-9a-f]{7}', row.get('commit', '')) and row.get('release'):
            releases[row['commit']] = row['release']
    if not releases:
        raise Unusable(f'{path} has no release table (section Releases, columns release and commit)')
    return releases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('documents', nargs='+')
    parser.add_argument('--repository', default='.')
    parser.add_argument('--readme', default='README.md', help='the README whose table lists the release commits')
    parser.add_argument('--history', action='store_true',
                        help='check at its commit each reference that is not at the head but stands in a section '
                             'or table row that names a release commit')
    parser.add_argument('--work', default='build/checks/doc_refs',
                        help='folder for the copy of the head and the extracts of release commits')
    parser.add_argument('-v', '--verbose', action='store_true', help='every literal and how it was judged')
    arguments = parser.parse_args()
    part = 'history' if arguments.history else 'head'

    try:
        repository = os.path.abspath(arguments.repository)
        releases = release_table(arguments.readme)
        work = os.path.abspath(arguments.work)
        checkout = os.path.join(work, 'head')
        head = Tree(checkout, copy_checkout(repository, checkout), 'the head')
        literals = []
        for document in arguments.documents:
            literals += read_document(document, releases)
        found, unclassified, skipped = references(literals, head.tops, head.database().build)
        judge = Judge(repository, head, releases, os.path.join(work, 'commits'))
        for reference in found:
            judge.judge(reference, arguments.history)
    except (Unusable, OSError) as error:
        print(f'doc refs ({part}): FAIL, the check cannot run: {error}')
        return 1

    lines = []
    for reference in found:
        literal = reference.literal
        lines.append((literal, reference.status, f'{describe(reference)}: {reference.how}'))
    for literal, reason in unclassified:
        lines.append((literal, 'fail', f'unclassified, {reason}'))
    for literal, form in skipped:
        lines.append((literal, 'not', f'not a reference ({form})'))
    labels = {'pass': 'pass', 'fail': 'FAIL', 'deferred': 'later', 'not': 'not'}
    for literal, status, text in sorted(lines, key=lambda line: (line[0].document, line[0].line)):
        if arguments.verbose or status == 'fail':
            print(f'{labels[status]:5} {literal.document}:{literal.line} `{literal.text}`: {text}')

    counts = {status: sum(1 for line in lines if line[1] == status) for status in labels}
    documents = f'{len(arguments.documents)} document' + ('s' if len(arguments.documents) > 1 else '')
    summary = f'{len(lines) - counts["not"]} references in {documents}, ' \
              f'{counts["pass"]} passed, {counts["fail"]} failed, '
    if not arguments.history:
        summary += f'{counts["deferred"]} left to the release commits (make check-doc-refs-history), '
    summary += f'{counts["not"]} literals not references'
    print(f'doc refs ({part}): {"FAIL" if counts["fail"] else "PASS"}, {summary}')
    return 1 if counts['fail'] else 0


if __name__ == '__main__':
    sys.exit(main())
