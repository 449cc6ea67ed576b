#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

SECTION = re.compile(r"^# ([A-Z][A-Z ]+)$")
HOOK = re.compile(r"/([\w.-]+\.tcl)\b")


def sections(config, wanted, partial=False):
    text, current = [], None
    for line in config.read_text().splitlines():
        match = SECTION.match(line)
        if match:
            current = match.group(1)
        # Comments and blank lines change no result.
        if current in wanted and (match or line.strip() and not line.lstrip().startswith("#")):
            text.append(line)
    missing = wanted - {SECTION.match(l).group(1) for l in text if SECTION.match(l)}
    if missing and not partial:
        sys.exit(f"stage_key: {config} has no section {', '.join(sorted(missing))}")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--sections", required=True)
    parser.add_argument("--previous", type=pathlib.Path)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--extra", default="")
    args = parser.parse_args()

    digest = hashlib.sha256()
    if args.previous:
        if not args.previous.exists():
            sys.exit(f"stage_key: {args.previous} is missing; run the stage before")
        digest.update(args.previous.read_bytes())
    # A revision's config holds only the sections that it overrides.
    wanted = set(args.sections.split(","))
    texts = [(config, sections(config, wanted, len(args.config) > 1)) for config in args.config]
    found_sections = {SECTION.match(l).group(1) for _, t in texts for l in t.splitlines() if SECTION.match(l)}
    if wanted - found_sections:
        sys.exit(f"stage_key: no config has section {', '.join(sorted(wanted - found_sections))}")
    for _, text in texts:
        digest.update(text.encode())
    digest.update(args.extra.encode())

    hooks = []
    for config, text in texts:
        search = [config.parent, config.parent.parent / "scripts"]
        for name in sorted(set(HOOK.findall(text))):
            found = [d / name for d in search if (d / name).exists()]
            if not found:
                sys.exit(f"stage_key: hook {name} named in {config} not found")
            hooks.append(found[0])
    for path in hooks + [pathlib.Path(f) for f in args.files]:
        digest.update(str(path.name).encode())
        digest.update(path.read_bytes())
    print(digest.hexdigest()[:20])


if __name__ == "__main__":
    main()
