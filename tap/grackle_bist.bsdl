-- The block is a test port inside the chip and has no boundary-scan register.
-- Only its TAP ports are listed, because no boundary cell observes or drives
-- any other port. The TAP controller, instruction register, BYPASS and IDCODE
-- follow IEEE 1149.1-2001, but the mandatory boundary register and its EXTEST
-- and SAMPLE/PRELOAD instructions are absent, so a BSDL checker will reject the
-- component as non-compliant. It must not be placed in a board's boundary-scan
-- path. The chip's own description maps these ports to its pins or to its TAP
-- selection.

entity grackle_bist is

  generic (PHYSICAL_PIN_MAP : string := "BLOCK_PORTS");

  port (
    tck    : in  bit;
    tms    : in  bit;
    tdi    : in  bit;
    trst_n : in  bit;
    tdo    : out bit
  );

  use STD_1149_1_2001.all;

  attribute COMPONENT_CONFORMANCE of grackle_bist : entity is "STD_1149_1_2001";

  -- The block has no package, so each port maps to the block pin of its own name.
  attribute PIN_MAP of grackle_bist : entity is PHYSICAL_PIN_MAP;

  constant BLOCK_PORTS : PIN_MAP_STRING :=
    "tck    : tck,    " &
    "tms    : tms,    " &
    "tdi    : tdi,    " &
    "trst_n : trst_n, " &
    "tdo    : tdo";

  -- TAP PORTS
  attribute TAP_SCAN_IN    of tdi    : signal is true;
  attribute TAP_SCAN_MODE  of tms    : signal is true;
  attribute TAP_SCAN_OUT   of tdo    : signal is true;
  attribute TAP_SCAN_RESET of trst_n : signal is true;
  attribute TAP_SCAN_CLOCK of tck    : signal is (50.0e6, BOTH);

  -- INSTRUCTION REGISTER
  -- Test-Logic-Reset selects IDCODE.
  attribute INSTRUCTION_LENGTH of grackle_bist : entity is 4;

  attribute INSTRUCTION_OPCODE of grackle_bist : entity is
    "IDCODE     (0001), " &
    "MBIST_CTRL (1000), " &
    "MBIST_STAT (1001), " &
    "BYPASS     (1111, 0000, 0010, 0011, 0100, 0101, 0110, 0111, 1010, 1011, 1100, 1101, 1110)";

  attribute INSTRUCTION_CAPTURE of grackle_bist : entity is "0101";

  -- IDCODE
  -- No JEDEC manufacturer code is assigned to the block, and the field holds zero.
  attribute IDCODE_REGISTER of grackle_bist : entity is
    "0001" &                  -- version 0x1
    "0000010001111011" &      -- part number 0x047B
    "00000000000" &           -- manufacturer identity
    "1";

  -- DATA REGISTERS
  attribute REGISTER_ACCESS of grackle_bist : entity is
    "BYPASS          (BYPASS), " &
    "IDCODE          (IDCODE), " &
    "MBIST_CTRL[12]  (MBIST_CTRL), " &
    "MBIST_STAT[106] (MBIST_STAT)";

  -- BOUNDARY REGISTER
  -- The length is 0 and the register holds no cells.
  attribute BOUNDARY_LENGTH of grackle_bist : entity is 0;

  attribute BOUNDARY_REGISTER of grackle_bist : entity is "";

  attribute DESIGN_WARNING of grackle_bist : entity is
    "Block-level TAP without a boundary register. EXTEST and SAMPLE/PRELOAD " &
    "are not provided. MBIST_CTRL starts macro BIST, which overwrites the " &
    "block's ten SRAM macros.";

end grackle_bist;
