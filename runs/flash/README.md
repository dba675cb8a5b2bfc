# Flash Image

## 1. Run

The flash image was built with the `bitstream` target of 027b3fb from a
routed whole-chip configuration, the reduced-size run of runs/pnr-first
(tree 48f0e84, N = 16, T = 2, seed 1). No full-size routed configuration was
at hand, so the figures below are for that design. The configuration was
copied into the build folder and make was told not to rebuild it:

```sh
cp <pnr-first build>/r-seed1.config build/flash-full/pnr/seed1.config
make BUILD=build/flash-full -o build/flash-full/pnr/seed1.config bitstream
make check-flash
```

The golden image is packed from the same configuration, which is the
default of GOLDEN. The whole target took 11.6 s, and `make check-flash` took
39.9 s with the counter design built from scratch and 39.4 s after.

## 2. Cause and fix

The earlier target ran `ecpmulti --flashsize 128` with the primary and golden
images as two inputs and `--address 0x800000`. That file has no jump table,
so a device whose primary fails has nowhere to go, and the golden image is
reached only by a PROGRAMN pulse through BOOTADDR. ecpmulti also repacks
every input from its frames with only the multi-boot option, so the images
in the flash were uncompressed and had lost the SPI mode command that
`--spimode qspi` had put in the packed primary. The file stopped after the
golden image, 6.4 MB short of the flash.

`ecpmulti --golden` aborts with `std::out_of_range` because this ecpmulti
reads the `--address` list with `at()` although the option is no longer
required. With `--address` given, it inserts the golden image after the
first input and the golden address in front of the address list, so its
count check then asks for a third input image. A primary and a golden image
alone cannot be assembled with `--golden`.

The target now packs the primary with `ecppack --bootaddr 0x800000` and the
golden with `--bootaddr 0x000000`, both compressed with the 62 MHz clock of
before. The primary keeps the QSPI mode. The golden image reads with
fast-read, so that a flash whose quad-enable bit is clear cannot fail the
fallback as well as the primary. scripts/flash_image.py places them after one blank
page at 0x000000 and 0x800000 and writes the 58-byte jump table at
0xFFFF00. scripts/check_flash.py then parses the image. `make check-flash`
runs ecpmulti with a third input to get its `--golden` output, and the jump
table written by flash_image.py is byte for byte the same.

## 3. Reports

The check on the image of the reduced-size whole chip:

```
flash 16777216 bytes, primary slot of host_flash 0x000000 to 0x7FFFFF, golden 0x800000, jump page 0xFFFF00
preambles at 0x00011D, 0x80011D, 0xFFFF10
primary: preamble 0x00011D, end 0x13E460, IDCODE 0x41113043, control 0 0x4010003B, SPI mode qspi, BOOTADDR 0x80, 13294 frames, 40 EBR writes, CRC good
golden: preamble 0x80011D, end 0x93E45F, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x00, 13294 frames, 40 EBR writes, CRC good
jump table: preamble 0xFFFF10, JUMP read opcode 0x03 to 0x800000
check_flash: passed
```

The same check on the earlier ecpmulti file, padded with 0xFF to the whole
flash:

```
FAIL 0 preambles where the jump table must start, expected 1
primary: preamble 0x00011D, end 0x1ED559, IDCODE 0x41113043, control 0 0x4010003B, SPI mode none, BOOTADDR 0x80, 13294 frames, 40 EBR writes, CRC good
FAIL primary: SPI mode none, the settings ask for qspi
FAIL golden: SPI mode none, the settings ask for fast-read
check_flash: 3 failed
```

`make check-flash` passed the good image, found the jump table equal to
ecpmulti's, saw flash_image.py refuse a golden image over the jump page, and
saw every one of the 17 cases of tests/cases/flash refused with its stated
message (`flash_cases: 20 passed, 0 failed`, 41.4 s at dd89a44). A primary
erased from 128 KiB on, as an update cut short leaves it, is refused with a
CRC error in frame 6228. Two faults in the runner's own
case syntax were also reported as unparsed lines before the generator was
fixed.

## 4. Before and after

The two flash images of the same configuration are compared below.

| Item                                    | ecpmulti, two inputs | ecppack and flash_image.py |
|-----------------------------------------|---------------------:|---------------------------:|
| File size (bytes)                       |           10,409,309 |                 16,777,216 |
| Primary image, preamble to DONE (bytes) |            2,020,412 |                  1,303,363 |
| Compression                             |                 none |                         on |
| SPI mode primary, golden                |           none, none |            qspi, fast-read |
| BOOTADDR primary, golden                |           0x80, 0x00 |                 0x80, 0x00 |
| Multi-boot bit                          |          set in both |                set in both |
| Jump table at 0xFFFF00                  |                 none |     to 0x800000, read 0x03 |
| check_flash.py                          |                fails |                     passes |

## 5. Not checked

The fallback itself was not exercised. It happens in the configuration
logic of the device, which no simulation here runs, and no board or device
was used. The rule that a failed primary sends the device to the jump table
at the last page, and that PROGRAMN loads the image BOOTADDR names, is taken
from Project Trellis ecpmulti and its change that added the jump table,
which cites the vendor's documents. The ECP5 and ECP5-5G sysCONFIG Usage
Guide itself was not read.

Both images and the jump table are only as right as the Trellis database and
tools that the check shares with the flow (BOOTADDR bit positions, frame
count, IDCODE). The check did not decide whether the board's flash answers
the QSPI read of the primary. If its quad-enable bit is clear, the primary
fails on every boot and the node always runs the golden image, which run 2
below removes. The settings of the flash bridge pins after configuration
(MASTER_SPI_PORT) are not read by the check. The full-size image was not
built in this run, because no full-size routed configuration was available.

## 6. Run 2: fast-read and the slot marker

### 6.1 Cause and fix

The primary read the flash in QSPI mode, so a flash with its quad-enable bit
clear failed the primary at every power-up and the node ran the golden image
with nothing to show it. Both images now read with fast-read (SPI_MODE and
GOLDEN_SPI_MODE in flow/settings.mk), and check_flash.py refuses a quad read
in either image or in the settings.

The board controller could not tell the two images apart either. The
register block now has IMAGE_ID (0x1D), set at synthesis from the commit by
scripts/image_id.py, and IMAGE_SLOT (0x1E) with its copy in STATUS [14],
driven by a kept LUT4 with constant inputs (host.u_regs.image_slot_marker).
The golden image is packed from a copy of the routed configuration in which
scripts/slot_marker.py sets that LUT's INIT from 0x0000 to 0xFFFF. The
script checks that no other line of the configuration differs, and after
packing it unpacks both bitstreams with ecpunpack and checks that they
differ only in BOOTADDR and the marker. A second place and route is not
needed, so the two images have the same timing.

### 6.2 Run

The tree of f682913 was synthesized with IMAGE_ID 0xf682913f and placed and
routed on seed 1 with `make pnr`, which took 28 minutes. The run missed
core_clk (80.68 MHz) as every full-chip run has, and also tx_clk_r
(145.20 MHz), whose worst path runs 3.34 ns from port 1's clock_bad
synchronizer at row 20 to its transmit region at row 78. Hold passed with a
worst slack of 394 ps. The configuration that nextpnr wrote was copied to
seed1.config and packed as in run 1:

```sh
cp build/pnr/seed1.config.tmp build/pnr/seed1.config
make -o build/pnr/seed1.config bitstream
```

The whole target took 88 s. The marker steps and the image check printed:

```
slot_marker: host.u_regs.image_slot_marker at X89/Y18/SLICEA.K1 (R18C89:PLC2 SLICEA.K1.INIT) set to 1111111111111111 in build/bitstream/gorget_top-golden.config
slot_marker: PASS, host.u_regs.image_slot_marker at X89/Y18/SLICEA.K1 is 0000000000000000 in the source and the primary, 1111111111111111 in the golden, and no other line of 1423881 differs
slot_marker: PASS, the packed images differ only in BOOTADDR and in host.u_regs.image_slot_marker at X89/Y18/SLICEA.K1
primary: preamble 0x00011D, end 0x1A7C18, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x80, 13294 frames, 196 EBR writes, CRC good
golden: preamble 0x80011D, end 0x9A7C14, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x00, 13294 frames, 196 EBR writes, CRC good
jump table: preamble 0xFFFF10, JUMP read opcode 0x03 to 0x800000
check_flash: passed
```

`make check-flash` passed 31 of 31 at c217d57: the good image, the jump
table against ecpmulti, the refused oversize golden, the marker check and
packed comparison on the counter design, the 20 image cases (among them a
quad read in the primary, in the golden and in the settings, and a dual
read where the settings ask for fast-read) and six bad marker patches.
`make check-image` proves on the synthesized register block that IMAGE_ID
reads the synthesis define and that the slot reads 0 with the primary INIT
and 1 with the golden INIT.

### 6.3 Before and after

The image settings before and after this run are compared below.

| Item                              | Run 1 (027b3fb, reduced size) | Run 2 (f682913, full size)      |
|-----------------------------------|-------------------------------|---------------------------------|
| SPI mode primary, golden          | qspi, fast-read               | fast-read, fast-read            |
| Primary image, preamble to DONE   | 1,303,363 bytes               | 1,735,419 bytes                 |
| EBR writes per image              | 40                            | 196                             |
| Image identifier                  | none                          | IMAGE_ID 0xf682913f             |
| Golden told from primary          | no                            | IMAGE_SLOT and STATUS [14]      |
| Difference between the two images | not checked                   | BOOTADDR and 16 marker bits     |
| check_flash.py                    | passes                        | passes                          |

### 6.4 Not checked

No device was used, so neither the fast-read boot, the fallback, the
PROGRAMN reload nor the register values were seen on silicon. The marker
patch relies on the Trellis textual configuration and ecpunpack, the same
database that packs the images. The run's seed missed core_clk and tx_clk_r,
so these images are not shippable. The host testbench of tests/host does not
read 0x1D or 0x1E.


## 7. Run 3: images from a seed that meets every clock

`make -o build/pnr/seed1.config bitstream` ran in the checkout of run 24
(runs/pnr-full), on the configuration of its committed seed 1, which meets
every clock and hold; `-o` kept make from rebuilding the configuration. This
is not a release: the run's time-out was 105 minutes and no second seed met
every clock. The slot marker was patched at X90/Y60/SLICEC.K1 and no other
line of the 1,609,488 differs; the packed images differ only in BOOTADDR and
the marker; check_flash.py passed:

```
primary: preamble 0x00011D, end 0x1C06FC, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x80, 13294 frames, 196 EBR writes, CRC good
golden: preamble 0x80011D, end 0x9C06F7, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x00, 13294 frames, 196 EBR writes, CRC good
jump table: preamble 0xFFFF10, JUMP read opcode 0x03 to 0x800000
check_flash: passed
```

The images carry IMAGE_ID 0x1908665a, the design sources of d0b63b0. No
device was used, and the images are not committed.
