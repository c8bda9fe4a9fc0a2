#!/usr/bin/env python3
import os
import sys
import unittest

os.environ["OTN_TEST_BAD"] = "1"
here = os.path.dirname(os.path.abspath(__file__))
host = os.path.dirname(here)
sys.path.insert(0, host)

from tests.fake import BAD_MARK  # noqa: E402


class Record(unittest.TestResult):
    def __init__(self):
        super().__init__()
        self.outcomes = {}

    def note(self, test, kind, text=""):
        self.outcomes.setdefault(test.id(), []).append((kind, text))

    def addSuccess(self, test):
        self.note(test, "passed")

    def addFailure(self, test, error):
        self.note(test, "failed", self._exc_info_to_string(error, test))

    def addError(self, test, error):
        self.note(test, "error", self._exc_info_to_string(error, test))

    def addSkip(self, test, reason):
        self.note(test, "not run", reason)

    def addExpectedFailure(self, test, error):
        self.note(test, "expected failure")

    def addUnexpectedSuccess(self, test):
        self.note(test, "passed")

    def addSubTest(self, test, subtest, error):
        if error is not None:
            self.note(test, "failed", self._exc_info_to_string(error, test))


def main():
    suite = unittest.defaultTestLoader.discover(here, top_level_dir=host)
    record = Record()
    suite.run(record)

    shown = []
    missed = []
    for name in sorted(record.outcomes):
        outcomes = record.outcomes[name]
        if any(kind == "failed" and BAD_MARK in text for kind, text in outcomes):
            shown.append(name)
        else:
            first = outcomes[0]
            reason = first[1].strip().splitlines()[-1] if first[1].strip() else ""
            missed.append((name, first[0], reason))

    for name in shown:
        print("failed as intended  %s" % name)
    for name, kind, reason in missed:
        print("NOT SHOWN (%s)  %s  %s" % (kind, name, reason[:160]))
    total = len(shown) + len(missed)
    print("%d of %d tests failed on their altered expectation" % (len(shown), total))
    return 0 if total and not missed else 1


if __name__ == "__main__":
    sys.exit(main())
