#!/usr/bin/env python3
# Document build check
import sys
from pathlib import Path

import docutils.core
import docutils.utils


def main():
    if len(sys.argv) < 2:
        print("check_docs: give the documents to build")
        sys.exit(1)
    failed = 0
    for name in sys.argv[1:]:
        path = Path(name)
        settings = {"halt_level": 2, "report_level": 2, "input_encoding": "utf-8",
                    "warning_stream": sys.stdout}
        try:
            docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                          settings_overrides=settings)
            print(f"check_docs: {name}: ok")
        except (docutils.utils.SystemMessage, OSError) as error:
            print(f"check_docs: {name}: {error}")
            failed += 1
    print(f"{len(sys.argv) - 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
