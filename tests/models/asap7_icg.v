// ----------------------------------------------------------------------------
// asap7_icg.v  Clock gate models for gate-level simulation
// ----------------------------------------------------------------------------
// Liberty describes the ICG cells by a state table that read_liberty skips,
// so every drive and threshold flavour gets this model here.

`define ASAP7_ICG(name) \
module name ( \
  output GCLK, \
  input  ENA, \
  input  SE, \
  input  CLK \
); \
  reg enable_latched; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define ASAP7_ICG_FLAVOURS(drive) \
`ASAP7_ICG(ICG``drive``_ASAP7_75t_R) \
`ASAP7_ICG(ICG``drive``_ASAP7_75t_L) \
`ASAP7_ICG(ICG``drive``_ASAP7_75t_SL) \
`ASAP7_ICG(ICG``drive``_ASAP7_75t_SRAM)

`ASAP7_ICG_FLAVOURS(x1)
`ASAP7_ICG_FLAVOURS(x2)
`ASAP7_ICG_FLAVOURS(x2p67DC)
`ASAP7_ICG_FLAVOURS(x3)
`ASAP7_ICG_FLAVOURS(x4)
`ASAP7_ICG_FLAVOURS(x4DC)
`ASAP7_ICG_FLAVOURS(x5)
`ASAP7_ICG_FLAVOURS(x5p33DC)
`ASAP7_ICG_FLAVOURS(x6p67DC)
`ASAP7_ICG_FLAVOURS(x8DC)

`undef ASAP7_ICG_FLAVOURS
`undef ASAP7_ICG
