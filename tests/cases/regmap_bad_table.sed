s/^0x0402      THRESHOLD          rw   64 /0x0402      THRESHOLD          rw   65 /
