# Scheduled SRAM clock offsets
#
# Each row is one group of SRAM instances (a * stands for any text) and its planned clock
# offset at SS, in ps, from the mean arrival of its level's registers. A negative offset
# clocks the SRAM early. The SRAM's 218 ps clock-to-output starts every read path, and its
# 50 ps input hold (55 ps with the typical view's derate) would need hold buffers on each
# input, so an early clock serves both. The first routed timing sets the final values.

[[sink]]
level = "lane"
instances = "u_tone_slots.g_slot[*].u_sram.u_ram"
offset_ps = -50
path = "tone slot read data to the correlator multiply"
reason = "read path starts with the SRAM clock-to-output, input hold"

[[sink]]
level = "lane"
instances = "u_engine.g_bank[*].u_bank.u_ram"
offset_ps = -50
path = "scratch bank read data to the butterfly"
reason = "read path starts with the SRAM clock-to-output, input hold"

[[sink]]
level = "top"
instances = "g_bank[*].u_accumulator.u_bank.u_ram"
offset_ps = -50
path = "accumulation bank read data to the loop's adder and write-back"
reason = "read path starts with the SRAM clock-to-output, input hold"

# The derivative with two multipliers a lane: the same groups at its levels

[[sink]]
level = "lane_dual"
instances = "u_tone_slots.g_slot[*].u_sram.u_ram"
offset_ps = -50
path = "tone slot read data to the correlator multiply"
reason = "read path starts with the SRAM clock-to-output, input hold"

[[sink]]
level = "lane_dual"
instances = "u_engine.g_bank[*].u_bank.u_ram"
offset_ps = -50
path = "scratch bank read data to the butterfly"
reason = "read path starts with the SRAM clock-to-output, input hold"

[[sink]]
level = "top_dual"
instances = "g_bank[*].u_accumulator.u_bank.u_ram"
offset_ps = -50
path = "accumulation bank read data to the loop's adder and write-back"
reason = "read path starts with the SRAM clock-to-output, input hold"
