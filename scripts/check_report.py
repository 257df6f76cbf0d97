import sys
import traceback

failures = []
passes = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    (passes if condition else failures).append(message)


def note(message):
    print("note  " + message)


def finish():
    print(f"{len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


# an exception ends the check as a failure with its trace, never as a pass
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    check(False, f"check ran to its end ({kind.__name__}: {value})")
    finish()


sys.excepthook = crashed
