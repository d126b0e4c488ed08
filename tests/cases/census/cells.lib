library (census_cells) {
  leakage_power_unit : "1nW";
  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    leakage_power () {
      value : 9.0;
      when : "A";
    }
    leakage_power () {
      value : 2.0;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
    pin (A) {
      direction : input;
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.08748;
    leakage_power () {
      value : 3.0;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
    pin (A) {
      direction : input;
    }
  }
  cell (NAND2xp5_ASAP7_75t_R) {
    area : 0.04374;
    leakage_power () {
      value : 1.5;
    }
    pin (Y) {
      direction : output;
      function : "!(A * B)";
    }
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    area : 0.3645;
    leakage_power () {
      value : 10.0;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!((D * !SE) + (SE * SI)))";
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
  }
  cell (ICGx2_ASAP7_75t_R) {
    area : 0.27702;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    leakage_power () {
      value : 7.0;
    }
    pin (IQ) {
      direction : internal;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
  }
  cell (DLLx3_ASAP7_75t_L) {
    area : 0.23328;
    leakage_power () {
      value : 20.0;
    }
    latch (IQ,IQN) {
      enable : "!CLK";
      data_in : "D";
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
  }
  cell (TIELOx1_ASAP7_75t_R) {
    area : 0.05832;
    leakage_power () {
      value : 0.5;
    }
    pin (L) {
      direction : output;
      function : "0";
    }
  }
}
