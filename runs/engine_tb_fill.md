# Engine Testbench Run: Fill at the First Failed Insert

## 1. Setup

The fill at which the first insert fails was measured on the RTL and on the
reference model at the same time, with `make engine-tb-fill`. Each run brings
the engine out of a pin reset, writes EPOCH_FRAMES = 16,777,215 through the
host port and resets the engine domain alone, which keeps the register. After
the initialization pass one host status read is made, and session *i* with
key em_key(seed, *i*) is then offered from the slot 0 cycle of frame
16 + *i* × interval on ingress port *i* mod 8. This is the offer schedule of
the model's own fill measurement. All ports are up, all 64 workers are
enabled and no responses are sent. FIRST_FAIL_FILL and FIRST_FAIL_FRAME were
read from the RTL through the USB bridge model, the host port and the engine
link, and compared with the lockstep model's registers. Every decision, trace
record and host response was compared on the way.

The model's fill command (model/fill) was run on its own for the same seeds.
Its one host access is the EPOCH_FRAMES write in frame 0. The testbench's one
access in the first sweeper pass is the status read, so both runs clear the
stash kick counts in the same frame.

## 2. Result

The figures are given in the following table. The RTL, the lockstep model
and the model's fill command agree on every figure.

| seed | rate    | interval | FIRST_FAIL_FILL | frame   | model fill command | stash inserts | cycles run |
|-----:|---------|---------:|----------------:|--------:|-------------------:|--------------:|-----------:|
| 1    | storm   | 1        | 6,565           | 6,581   | 6,565 at 6,581     | 239           | 43,676     |
| 1    | trickle | 16       | 7,629           | 122,080 | 7,629 at 122,080   | 416           | 505,724    |
| 2    | storm   | 1        | 6,885           | 6,901   | 6,885 at 6,901     | 312           | 44,956     |
| 2    | trickle | 16       | 7,120           | 113,936 | 7,120 at 113,936   | 345           | 473,148    |
| 3    | storm   | 1        | 7,338           | 7,354   | 7,338 at 7,354     | 343           | 46,768     |
| 3    | trickle | 16       | 7,431           | 118,912 | 7,431 at 118,912   | 367           | 493,053    |

The lines the testbench printed were:

```
FILL key_seed=1 fill_rtl=6565 latched=1 frame_rtl=6581 fill_model=6565 frame_model=6581
FILL key_seed=2 fill_rtl=6885 latched=1 frame_rtl=6901 fill_model=6885 frame_model=6901
FILL key_seed=3 fill_rtl=7338 latched=1 frame_rtl=7354 fill_model=7338 frame_model=7354
FILL key_seed=1 fill_rtl=7629 latched=1 frame_rtl=122080 fill_model=7629 frame_model=122080
FILL key_seed=2 fill_rtl=7120 latched=1 frame_rtl=113936 fill_model=7120 frame_model=113936
FILL key_seed=3 fill_rtl=7431 latched=1 frame_rtl=118912 fill_model=7431 frame_model=118912
```

The first insert fails at 40 to 47 % of the 16,392 entries. The trickle rate
fills further than the storm rate for every seed, because the mover has 32
steps between inserts instead of two.

The measurement was repeated after the revision of the pin epoch rules
(run 3) with the same figures. In that repetition the status read first
delayed the offer of session 0 to frame 17, because the USB bridge model now
throttles RXF# and TXE#, and the testbench failed the run as offered late.
The read is now made alongside the offers.

## 3. Not Checked

The figures hold for the default hash and draw seeds only. The stash insert
counts come from the model's fill command, not from the RTL's counters.
