#!/usr/bin/env python3
import argparse
import importlib.util
import os
import sys
import types

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description="Write a case's expected results from the model in a given folder.")
    parser.add_argument("--model", required=True, help="folder holding horsham_sue_model.py")
    parser.add_argument("--stim", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release-14-rules", action="store_true", help="the dispatcher's rules of release 1.4")
    arguments = parser.parse_args()

    # The generator's writer binds to whichever model is loaded under the model's name.
    spec = importlib.util.spec_from_file_location("horsham_sue_model",
                                                  os.path.join(arguments.model, "horsham_sue_model.py"))
    model = importlib.util.module_from_spec(spec)
    sys.modules["horsham_sue_model"] = model
    spec.loader.exec_module(model)
    sys.path.insert(0, os.path.join(HERE, "..", "model"))
    import gen_cases  # noqa: E402

    lanes, events = model.read_stim(arguments.stim)
    rules = model.RELEASE_14_RULES if arguments.release_14_rules else model.RULES
    holder = types.SimpleNamespace(result=model.simulate(lanes, events, rules))
    with open(arguments.out, "w") as handle:
        handle.write(gen_cases.Case.exp_text(holder))
    return 0


if __name__ == "__main__":
    sys.exit(main())
