#!/usr/bin/env python3
"""Prints a sign-off configuration without its [[crossing]] tables."""
import re
import sys

text = open(sys.argv[1]).read()
# A crossing table runs to the next table header of another kind.
sys.stdout.write(re.sub(r"(?ms)^\[\[crossing\]\]\n.*?(?=^\[(?!\[crossing\]\])|\Z)", "", text))
