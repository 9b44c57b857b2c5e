#!/usr/bin/env python3

for index in range(256):
    value = -(-(1 << 23) // (256 + index))
    print(f"      8'd{index}: reciprocal = 16'd{value};")
