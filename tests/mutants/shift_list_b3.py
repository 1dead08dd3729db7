#!/usr/bin/env python3
# Shift list range B3 under draw 20's mutant
#
# Usage: python3 tests/mutants/shift_list_b3.py [BIT]. Runs every d_u and N_CS of both lengths
# through the shift list's range B3 arithmetic, written bit for bit after the RTL, with BIT
# (11, the draw's) of the first sum of d_third forced to 1, and fails if d_third changes.

import sys

forced_bit = int(sys.argv[1]) if len(sys.argv) > 1 else 11

def s13(x):
    x &= 0x1fff
    return x - 0x2000 if x & 0x1000 else x
def clamp(v):
    return 0 if s13(v) < 0 else s13(v) & 0x3ff
def divide(dividend, divisor):
    rem, quo = 0, 0
    for bit in range(9, -1, -1):
        trial = (rem << 1) | ((dividend >> bit) & 1)
        if trial >= divisor:
            rem = ((trial & 0x3ff) - divisor) & 0x3ff; quo = ((quo << 1) | 1) & 0x3ff
        else:
            rem = trial & 0x3ff; quo = (quo << 1) & 0x3ff
    return quo, rem
b3 = changed = 0
worst = None
for long in (0, 1):
    length = 839 if long else 139
    for du in range(1024):
        dus = du
        for ncs in range(1024):
            cs = ncs
            lt = lambda a, b: s13(a) < s13(b)
            le = lambda a, b: s13(a) <= s13(b)
            if le(cs, dus) and lt(5 * dus, length): continue
            if (not lt(5 * dus, length)) and le(4 * dus, length - cs): continue
            if not (le(length + cs, 4 * dus) and lt(7 * dus, 2 * length)): continue
            b3 += 1
            shift_span = s13(4 * dus - length); group_span = dus; rest_span = s13(length - 3 * dus)
            q, r = divide(clamp(shift_span), ncs)
            d_start = (clamp(shift_span) + clamp(shift_span) - r) & 0x3ff
            q, r = divide(clamp(group_span), d_start)
            gp = (clamp(group_span) - r) & 0x3ff
            rest_value = s13(rest_span - gp)
            q, r = divide(clamp(rest_value), ncs)
            bar = (clamp(rest_value) - r) & 0x3ff
            second_z = s13(dus - gp); second_y = s13(4 * dus - length - bar)
            second_min = second_y if second_y < second_z else second_z
            q, r = divide(clamp(second_min), ncs)
            sp = (clamp(second_min) - r) & 0x3ff
            first = (length - 2 * dus + gp) & 0x1fff
            original = clamp(first + sp)
            mutant = clamp((first | (1 << forced_bit)) + sp)
            if original != mutant:
                changed += 1
            value = s13(first + sp)
            if worst is None or value > worst[0]:
                worst = (value, long, du, ncs)
print(f"shift_list_b3: bit {forced_bit} forced, B3 parameter sets {b3}, d_third changed in {changed}, largest sum {worst[0]} (long {worst[1]}, d_u {worst[2]}, N_CS {worst[3]})")
sys.exit(1 if changed else 0)
