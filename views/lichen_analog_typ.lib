/* Analog block reservation, typ_1p20V_25C: pins and area only */
library (lichen_analog_typ_1p20V_25C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  voltage_map (VDD, 1.20);
  voltage_map (VSS, 0.0);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.20;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_fall : 80;
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    temperature : 25;
    voltage : 1.20;
  }
  default_operating_conditions : typ_1p20V_25C;
  cell (lichen_analog) {
    area : 209251.35;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (ana_bias_0) {
      direction : inout;
      capacitance : 0.01;
    }
    pin (ana_bias_1) {
      direction : inout;
      capacitance : 0.01;
    }
    pin (ana_vref) {
      direction : inout;
      capacitance : 0.01;
    }
    pin (ana_temp) {
      direction : inout;
      capacitance : 0.01;
    }
  }
}
