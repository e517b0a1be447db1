// Ungated skid beat
module path_stepper(core_clk, fabric_clk, reg_clk, scan_en, normals_data, bus_in_data, reg_req, prices_data);
  input core_clk;
  input fabric_clk;
  input reg_clk;
  input scan_en;
  input [7:0] normals_data;
  input [1:0] bus_in_data;
  input reg_req;
  output [7:0] prices_data;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  wire _000004_;
  wire _000005_;
  wire _000006_;
  wire _000007_;
  wire _000008_;
  wire _000009_;
  wire _000010_;
  wire _000011_;
  wire _000012_;
  wire _000013_;
  wire _000014_;
  wire _000015_;
  wire _000016_;
  wire _000017_;
  wire _000018_;
  wire _000019_;
  wire _000020_;
  wire _000021_;
  wire _000022_;
  wire _000023_;
  wire _000024_;
  wire _000025_;
  wire _000026_;
  wire _000027_;
  wire _000028_;
  wire _000029_;
  wire _000030_;
  wire _000031_;
  wire _000032_;
  wire _000033_;
  wire _000034_;
  wire _000035_;
  wire _000036_;
  wire _000037_;
  wire _000038_;
  wire _000039_;
  wire _000040_;
  wire _000041_;
  wire _000042_;
  wire _000043_;
  wire _000044_;
  wire _000045_;
  wire _000046_;
  wire _000047_;
  wire _000048_;
  wire _000049_;
  wire _000050_;
  wire _000051_;
  wire _000052_;
  wire _000053_;
  wire _000054_;
  wire _000055_;
  wire _000056_;
  wire _000057_;
  wire _000058_;
  wire _000059_;
  wire _000060_;
  wire _000061_;
  wire _000062_;
  wire _000063_;
  wire _000064_;
  ICGx1_ASAP7_75t_R \u_output.u_out_gate.u_icg  (
    .GCLK(_000001_),
    .CLK(core_clk),
    .ENA(_000002_),
    .SE(scan_en)
  );
  BUFx4_ASAP7_75t_R _000101_ (
    .Y(_000003_),
    .A(core_clk)
  );
  ICGx1_ASAP7_75t_R \g_lane[0].u_lane.u_front.u_staging.u_holder_gate.u_icg  (
    .GCLK(_000004_),
    .CLK(_000003_),
    .ENA(_000005_),
    .SE(scan_en)
  );
  ICGx1_ASAP7_75t_R \g_lane[0].u_lane.u_back.u_buffer.u_tag_gate.u_icg  (
    .GCLK(_000006_),
    .CLK(core_clk),
    .ENA(_000007_),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.out_beat[0]$_DFF_P_  (
    .QN(_000010_),
    .CLK(_000001_),
    .D(_000011_)
  );
  INVx1_ASAP7_75t_R _000102_ (
    .Y(prices_data[0]),
    .A(_000010_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.out_beat[1]$_DFF_P_  (
    .QN(_000012_),
    .CLK(_000001_),
    .D(_000013_)
  );
  INVx1_ASAP7_75t_R _000103_ (
    .Y(prices_data[1]),
    .A(_000012_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.out_beat[2]$_DFF_P_  (
    .QN(_000014_),
    .CLK(_000001_),
    .D(_000015_)
  );
  INVx1_ASAP7_75t_R _000104_ (
    .Y(prices_data[2]),
    .A(_000014_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.out_beat[3]$_DFF_P_  (
    .QN(_000016_),
    .CLK(_000001_),
    .D(_000017_)
  );
  INVx1_ASAP7_75t_R _000105_ (
    .Y(prices_data[3]),
    .A(_000016_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.out_beat[4]$_DFF_P_  (
    .QN(_000018_),
    .CLK(_000001_),
    .D(_000019_)
  );
  INVx1_ASAP7_75t_R _000106_ (
    .Y(prices_data[4]),
    .A(_000018_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.out_beat[5]$_DFF_P_  (
    .QN(_000020_),
    .CLK(_000001_),
    .D(_000021_)
  );
  INVx1_ASAP7_75t_R _000107_ (
    .Y(prices_data[5]),
    .A(_000020_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.out_beat[6]$_DFF_P_  (
    .QN(_000022_),
    .CLK(_000001_),
    .D(_000023_)
  );
  INVx1_ASAP7_75t_R _000108_ (
    .Y(prices_data[6]),
    .A(_000022_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.out_beat[7]$_DFF_P_  (
    .QN(_000024_),
    .CLK(_000001_),
    .D(_000025_)
  );
  INVx1_ASAP7_75t_R _000109_ (
    .Y(prices_data[7]),
    .A(_000024_)
  );
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_front.u_staging.holder[0]$_DFF_P_  (
    .QN(_000026_),
    .CLK(_000004_),
    .D(normals_data[0])
  );
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_front.u_staging.holder[1]$_DFF_P_  (
    .QN(_000027_),
    .CLK(_000004_),
    .D(normals_data[1])
  );
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_front.u_staging.holder[2]$_DFF_P_  (
    .QN(_000028_),
    .CLK(_000004_),
    .D(normals_data[2])
  );
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_front.u_staging.holder[3]$_DFF_P_  (
    .QN(_000029_),
    .CLK(_000004_),
    .D(normals_data[3])
  );
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_back.u_buffer.ob_step[0]$_SDFF_PP0_  (
    .QN(_000030_),
    .CLK(_000006_),
    .D(_000031_)
  );
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.u_back.u_buffer.ob_step[1]$_SDFF_PP0_  (
    .QN(_000032_),
    .CLK(_000006_),
    .D(_000033_)
  );
  DFFHQNx1_ASAP7_75t_R \u_through_bus.bus_stage1_data[0]$_DFF_P_  (
    .QN(_000034_),
    .CLK(fabric_clk),
    .D(bus_in_data[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_through_bus.bus_stage1_data[1]$_DFF_P_  (
    .QN(_000035_),
    .CLK(fabric_clk),
    .D(bus_in_data[1])
  );
  DFFHQNx1_ASAP7_75t_R \u_input.lane_sel[0]$_DFFE_PP_  (
    .QN(_000036_),
    .CLK(core_clk),
    .D(_000037_)
  );
  DFFHQNx1_ASAP7_75t_R \u_input.lane_sel[1]$_DFFE_PP_  (
    .QN(_000038_),
    .CLK(core_clk),
    .D(_000039_)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_port.req_q$_DFF_P_  (
    .QN(_000040_),
    .CLK(reg_clk),
    .D(reg_req)
  );
  AO22x1_ASAP7_75t_R _000110_ (
    .Y(_000043_),
    .A1(normals_data[0]),
    .A2(_000008_),
    .B1(_000042_),
    .B2(_000009_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.skid_beat[0]$_DFFE_PP_  (
    .QN(_000041_),
    .CLK(core_clk),
    .D(_000043_)
  );
  INVx1_ASAP7_75t_R _000111_ (
    .Y(_000042_),
    .A(_000041_)
  );
  AO22x1_ASAP7_75t_R _000112_ (
    .Y(_000046_),
    .A1(normals_data[1]),
    .A2(_000008_),
    .B1(_000045_),
    .B2(_000009_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.skid_beat[1]$_DFFE_PP_  (
    .QN(_000044_),
    .CLK(core_clk),
    .D(_000046_)
  );
  INVx1_ASAP7_75t_R _000113_ (
    .Y(_000045_),
    .A(_000044_)
  );
  AO22x1_ASAP7_75t_R _000114_ (
    .Y(_000049_),
    .A1(normals_data[2]),
    .A2(_000008_),
    .B1(_000048_),
    .B2(_000009_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.skid_beat[2]$_DFFE_PP_  (
    .QN(_000047_),
    .CLK(core_clk),
    .D(_000049_)
  );
  INVx1_ASAP7_75t_R _000115_ (
    .Y(_000048_),
    .A(_000047_)
  );
  AO22x1_ASAP7_75t_R _000116_ (
    .Y(_000052_),
    .A1(normals_data[3]),
    .A2(_000008_),
    .B1(_000051_),
    .B2(_000009_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.skid_beat[3]$_DFFE_PP_  (
    .QN(_000050_),
    .CLK(core_clk),
    .D(_000052_)
  );
  INVx1_ASAP7_75t_R _000117_ (
    .Y(_000051_),
    .A(_000050_)
  );
  AO22x1_ASAP7_75t_R _000118_ (
    .Y(_000055_),
    .A1(normals_data[4]),
    .A2(_000008_),
    .B1(_000054_),
    .B2(_000009_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.skid_beat[4]$_DFFE_PP_  (
    .QN(_000053_),
    .CLK(core_clk),
    .D(_000055_)
  );
  INVx1_ASAP7_75t_R _000119_ (
    .Y(_000054_),
    .A(_000053_)
  );
  AO22x1_ASAP7_75t_R _000120_ (
    .Y(_000058_),
    .A1(normals_data[5]),
    .A2(_000008_),
    .B1(_000057_),
    .B2(_000009_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.skid_beat[5]$_DFFE_PP_  (
    .QN(_000056_),
    .CLK(core_clk),
    .D(_000058_)
  );
  INVx1_ASAP7_75t_R _000121_ (
    .Y(_000057_),
    .A(_000056_)
  );
  AO22x1_ASAP7_75t_R _000122_ (
    .Y(_000061_),
    .A1(normals_data[6]),
    .A2(_000008_),
    .B1(_000060_),
    .B2(_000009_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.skid_beat[6]$_DFFE_PP_  (
    .QN(_000059_),
    .CLK(core_clk),
    .D(_000061_)
  );
  INVx1_ASAP7_75t_R _000123_ (
    .Y(_000060_),
    .A(_000059_)
  );
  AO22x1_ASAP7_75t_R _000124_ (
    .Y(_000064_),
    .A1(normals_data[7]),
    .A2(_000008_),
    .B1(_000063_),
    .B2(_000009_)
  );
  DFFHQNx1_ASAP7_75t_R \u_output.skid_beat[7]$_DFFE_PP_  (
    .QN(_000062_),
    .CLK(core_clk),
    .D(_000064_)
  );
  INVx1_ASAP7_75t_R _000125_ (
    .Y(_000063_),
    .A(_000062_)
  );
endmodule
