#!/bin/bash
# Makes release 1.0's RTL and testbench from rtl/ and tb/ by taking the
# patches of releases 1.1, 1.4, 2.1 and 2.2 out again. The start databases of the ECOs
# are built from these files, so each must match release 1.0 exactly.
set -euo pipefail

source_dir=${1:?usage: release_1_0_sources.sh SOURCE_DIR OUT_DIR}
out_dir=${2:?usage: release_1_0_sources.sh SOURCE_DIR OUT_DIR}

rm -rf "$out_dir"
mkdir -p "$out_dir"
cp -r "$source_dir/rtl" "$source_dir/tb" "$out_dir/"

# patches out, the last applied first
for patch_file in eco/link_reset.patch eco/clock_gating.patch eco/memory_test.patch eco/march_restart_test.patch eco/march_restart.patch; do
  if ! output=$(patch --reverse --force --fuzz=0 --reject-file=- --no-backup-if-mismatch \
      -p1 -d "$out_dir" < "$source_dir/$patch_file" 2>&1); then
    echo "$output"
    echo "FAIL: $patch_file does not reverse cleanly on $source_dir"
    exit 1
  fi
done

# release 1.0, file by file
release_sums='
03c3c061db503b3e220bf8884e8d2a6bfa537172d94d2c29ade136de473ede32  rtl/calcorr.sv
3aa01b441271d50d4eb6c238eb8d3c46ee0826dce65758a85a37f66092ab0ceb  rtl/calcorr_pkg.sv
678a5f4669a74b8d878670d85b7f353b0d87ba56090563fdb22a2753286fb6bb  rtl/cfg_unit.sv
5c582ebe43a21f39e6ee19bf9e02f0dd08d6d4377899b00084216e54acfd4568  rtl/clock_gate.sv
d1254dcd31cf516eb09b72ca5575ecc58a98faab8f88c477a1ad431743089aed  rtl/clock_mux.sv
faf4dd350117ca32aad881eb9c67dc356919b6b2288fa5dc6e9fe2952707ccba  rtl/crc32_word.sv
fa0af30845f44c5a44a92ef23877d4b7b23ddadde9bc6da1ac53e6681febdf23  rtl/dump_engine.sv
c68ce01713d86adc7a5db26a58233a2f76a8312b15fe7e57fab0da41684aee78  rtl/fir4.sv
a9e0731d131c7b5b99b3775893168d9aaa297c89b92c3a71496e6d8dda529074  rtl/handshake_crossing.sv
b91828752a083de4e071abf2c118a2f561aca40353960cfe521c9bc3eea65d38  rtl/jtag_tap.sv
0192539754a045d3a33dfd7dc713819e015d0e1d084ad1b1babcbbda8854a695  rtl/lag_accum.sv
086a4e80af2ee4659a0a64f7e2d988b3a619cc56acccbbd650e09e2dc3413025  rtl/link_output.sv
cd290ec97cecb2ae3dcf9bec88fd25bc0befb49c11c6e4c3d7f16a3b7356a60f  rtl/link_unit.sv
5922ad480f58e3a0e6e02e635b3dd577dd570b28bdb0e6bf0948dad91a9aadad  rtl/mbist_ctrl.sv
9b0083db414d79e0b8801ced1ac4a6ee46c5c5350306c6a91956adccb57e5a75  rtl/mbist_engine.sv
7541d3c2cc366cd7bb0c68396a1d4b8fb15c23380d499b0db35a605f004ac233  rtl/packet_decoder.sv
ad6a875dfe595a08428a292fe04d2e0b934ec9a9f683116ce5c63d52bc644c62  rtl/power_det.sv
b5a0bd5c4c0f219de411784441156616ba8088316481ce6dace6f49abd739b66  rtl/readout_fifo.sv
6520a9b9eb4cf91146ca7610a99cf0e5cb4302c682f41ff89a9a5e30d74606c6  rtl/readout_resp.sv
a00e9ef6d0eaf13d20002fbbdd117b933a8ea6d2a8948fd5ee7d643a45325618  rtl/readout_seq.sv
203f3b0730f9b45022a1dc8ab1ef670d85c42a9272da25038fa440891e294b69  rtl/ref_broadcast.sv
a017b40e258596152f7117ca774b2f1f10ee0c55ba1da59214d19948bd97fc47  rtl/ref_delay.sv
d2e70fc9d9a7e6e4bfdcc90d23af2d404fd02aacbffc503a9343ed480f527859  rtl/reset_handshake.sv
59cdc8e9c4dfe178a7548f9146739d50303402757dac8a181dfcc913c3e5862e  rtl/reset_stage.sv
70f4f0c650f05303827d01fe925938d632f646b6bb336992960fcd71d64f638a  rtl/reset_sync.sv
ea164b71c77949f8a3f4a10abcdca3de5c7406bf3c1834a69fa9cff5d773e499  rtl/rx_slice.sv
72064ba6a4d059f57f00ca69c0873bbcd9c7ddeeb392660c40c582e4ab5e9446  rtl/rxquad.sv
89da190c99806ed6359b56cee5cb835ad0d695a6c5db127d58f766dbac99f200  rtl/scan_lockup.sv
56ad385a83bb09d6162b58dfd666d190ef5881ad664695394ef65c38f8aaaa56  rtl/sram_2p_256x32.sv
d5e5cfa376db5e2b9b5ee3cbcb936ca31f7623a6631c2391853ed3aa46980c51  rtl/sync_bit.sv
8af43f1bc06ddb10b3624c9e9487b76a2f09c3b33fb0ea1d17fc5251f15e565a  rtl/test_unit.sv
b6db5244c968ba1d0534a415ff635eec72aea5d64bed3feb4dc28498c1a10224  rtl/walsh_seq.sv
cac3b4133dbe82ace49a5828b22b7b0409fe99f307b529dc326e8d14f4c76f9d  tb/calcorr_model.sv
ef9136522e208dbf8b43e2444e31fb9cd05a93d7258e79bd2e6fe2f7090922f5  tb/calcorr_model_test.sv
dd0c7cf28ce03576f81082ac0d8849a305f5819d5ea3e18ccf437104d179f7fd  tb/calcorr_tb.sv
992cc8e1b5c24d282fb05daa8efa334f026d238f7721d246ba036e018bb81904  tb/files.f
d5dbbca133a240f96d8f8cce67935e547b441173e02d94afb5f6d2e9c4a3c1ef  tb/netlist/latency_tb.sv
af9d14231ef022ce4f4ce0a1575b068336dcc7885c01405177bb17499c82eefa  tb/netlist/mbist_tb.sv
da7be0e714db9c4757f76cb1418a6e71146bd0bb227c0712523e59bd9fcd985b  tb/netlist/reset_x_tb.sv
602a9c5e3602f6315254b300416e3fbb2cf1af446b3c0028a12a420b5da8b32d  tb/netlist/scan_calcorr_tb.sv
05c605a0780b2485d513ebe9864f44b323737fb2477636de13467c6c1c8a7233  tb/netlist/scan_rxquad_tb.sv
3be68272574b63f396af42abe710e93c24846df1d0fafd2fbacb2603aab79bcf  tb/netlist/scan_tester.sv
7417f75c8c41c23bfe9b250d2ae97196f79aa6eac9246f185a0b7f125e0ac1e7  tb/netlist/sequential_cells.v
97872bd8f0871f52e6b3c9edbbda0ea765ae7ce6be82520082b8716635789c81  tb/netlist/tap_driver.sv
3a27c7b674bbae0de8900df8d7f3106ded4b602856384629622cc9057aaaab87  tb/power_ports_tb.sv
fbc1f55785e23a416bb2acbef76e5b43c43cc30e64669480a6b1f7b5895f463a  tb/rxquad_tb.sv
'

listed=$(awk 'NF { print $2 }' <<< "$release_sums" | LC_ALL=C sort)
made=$(cd "$out_dir" && find rtl tb -type f | LC_ALL=C sort)
if [ "$made" != "$listed" ]; then
  diff <(echo "$listed") <(echo "$made") || true
  echo "FAIL: the files made in $out_dir are not release 1.0's list"
  exit 1
fi

if ! (cd "$out_dir" && awk 'NF' <<< "$release_sums" | sha256sum --check --strict --quiet); then
  echo "FAIL: a file made in $out_dir differs from release 1.0"
  exit 1
fi

echo "release 1.0's sources made in $out_dir"
