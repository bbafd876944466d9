// TAP CONTROLLER
Module grackle_bist_tap_fsm {
  TCKPort tck;
  TMSPort tms;
  TRSTPort trst_n;
  ToResetPort tlr;
  ToIRSelectPort ir_select;
  ToCaptureEnPort capture_en;
  ToShiftEnPort shift_en;
  ToUpdateEnPort update_en;
}

// MACRO-BIST CONTROL
// The request handshake to the core domain, its outcome and the synchronized
// results sit behind these ports.
Module grackle_bist_mbist {
  DataInPort select[9:0];
  DataInPort set;
  DataInPort start;
  DataOutPort status[105:0];
}

Module grackle_bist {
  TCKPort tck;
  TMSPort tms;
  TRSTPort trst_n;
  ScanInPort tdi;
  ScanOutPort tdo { Source IR_MUX; }

  Instance fsm Of grackle_bist_tap_fsm {
    InputPort tck = tck;
    InputPort tms = tms;
    InputPort trst_n = trst_n;
  }

  // INSTRUCTION REGISTER
  ScanRegister IR[3:0] {
    ScanInSource tdi;
    CaptureSource 4'b0101;
    ResetValue 4'b0001;                 // IDCODE
  }

  ScanMux IR_MUX SelectedBy fsm.ir_select {
    1'b0 : DR_MUX;
    1'b1 : IR[0];
  }

  // INSTRUCTION DECODE
  ScanMux DR_MUX SelectedBy IR {
    4'b0001 : IDCODE[0];
    4'b1000 : MBIST_CTRL[0];
    4'b1001 : MBIST_STAT[0];
    4'b1111 | 4'b0000 | 4'b0010 | 4'b0011 | 4'b0100 | 4'b0101 | 4'b0110
      | 4'b0111 | 4'b1010 | 4'b1011 | 4'b1100 | 4'b1101 | 4'b1110 : BYPASS;
  }

  // BYPASS
  ScanRegister BYPASS {
    ScanInSource tdi;
    CaptureSource 1'b0;
  }

  // IDCODE
  ScanRegister IDCODE[31:0] {
    ScanInSource tdi;
    CaptureSource 32'h1047B001;
  }

  Alias VERSION[3:0] = IDCODE[31:28];
  Alias PART_NUMBER[15:0] = IDCODE[27:12];
  Alias MANUFACTURER[10:0] = IDCODE[11:1];

  // MBIST_CTRL
  // A start is requested at Update-DR with START set, unless a request is
  // still in its handshake. Test-Logic-Reset clears the update stage.
  ScanRegister MBIST_CTRL[11:0] {
    ScanInSource tdi;
    CaptureSource MBIST_CTRL;           // its own update stage
    ResetValue 12'h000;
  }

  Enum MARCH_SET {
    C_MINUS = 1'b0;
    SS = 1'b1;
  }

  Alias SELECT[9:0] = MBIST_CTRL[9:0];
  Alias SET = MBIST_CTRL[10] { RefEnum MARCH_SET; }
  Alias START = MBIST_CTRL[11];

  Instance u_mbist Of grackle_bist_mbist {
    InputPort select = MBIST_CTRL[9:0];
    InputPort set = MBIST_CTRL[10];
    InputPort start = MBIST_CTRL[11];
  }

  // MBIST_STAT
  // Bits 105:6 are captured as zero while VALID is low.
  ScanRegister MBIST_STAT[105:0] {
    ScanInSource tdi;
    CaptureSource u_mbist.status;
  }

  Alias PENDING = MBIST_STAT[0];
  Alias ACCEPTED = MBIST_STAT[1];
  Alias REFUSED = MBIST_STAT[2];
  Alias ABORTED = MBIST_STAT[3];
  Alias RUNNING = MBIST_STAT[4];
  Alias VALID = MBIST_STAT[5];
  Alias DONE[9:0] = MBIST_STAT[15:6];
  Alias FAIL[9:0] = MBIST_STAT[25:16];
  Alias ADDRESS[79:0] = MBIST_STAT[105:26];     // macro m at bits 8m+7:8m
}
