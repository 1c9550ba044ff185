# Bad power intent

Input of `make check-upf-selftest`. A stand-in top with two channels, written
by hand twice, flat (`tullow_exc_flat.v`, escaped clamp names as the back end
writes them) and hierarchical (`tullow_exc_hier.v`, clamp modules as
synthesis writes them), with a stand-in channel abstract and a DEF that holds
only the supply pins and nets. `good.upf` is the top's intent cut down to
this stand-in and must pass on both netlists, so that each failure of
`tullow_exc.upf` comes from one of its faults. `flow/check_upf.py` must
report every rule in `expected.txt` as failed on both netlists.

| Rule | What is wrong in `tullow_exc.upf` |
| --- | --- |
| clamp_cell | `g_clamp[0].u_input/g_bit[0].u_cell` is misspelled |
| clamp_undeclared | so the real `g_clamp[0].u_inputs/g_bit[0].u_cell` is in no strategy |
| clamp_connection | two input clamps of `u_ch1` are paired with each other's pins |
| clamp_enable | the output clamps of `u_ch1` name `isolate`, not their enable `output_enable` |
| signal | the channels' off state names `channel_reset_n`, which is no net |
| supply_port | `VDD_CORE` has no pin in the layout |
| supply_pin | `u_ch1/VDD` is no pin of the channel, whose power pin is `VDD_CH` |
| supply_function | `SS_CHANNELS` takes `VDD_CH` as its ground |
| pin_unisolated | `u_ch1/rst_n` is in no strategy |

`unread.upf` holds a command that the check does not read, and must fail
with `upf_read`. A missing netlist must fail with `input_read`.
