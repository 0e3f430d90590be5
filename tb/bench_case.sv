module bench_case;

  localparam int MAX_STRIPS = 4;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_PIXELS = 65536;
  localparam int MAX_SETUP = 4096;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_REGISTERS = 1024;

  // an entry never loaded keeps its top bit set
  localparam int META_WIDTH = 33;
  localparam int SETUP_WIDTH = 61;
  localparam int RES_WIDTH = 41;
  localparam int BND_WIDTH = 25;
  localparam int REG_WIDTH = 49;
  localparam int WEST_RES_WIDTH = 33;

  string directory;
  int strips;
  int frames;
  int strip_frames[MAX_STRIPS];
  int frame_rows[MAX_FRAMES];
  int frame_start[MAX_FRAMES];
  int pixels;
  int setup_count;
  int res_count;
  int bnd_count;
  int register_count;
  int west_bnd_count;
  int west_res_count;
  int errors = 0;

  logic [META_WIDTH-1:0] meta[MAX_FRAMES + 4];
  logic [META_WIDTH-1:0] frame_counts[MAX_STRIPS];
  logic [SETUP_WIDTH-1:0] setup[MAX_SETUP];
  logic [16:0] depth[MAX_STRIPS * MAX_PIXELS];
  logic [RES_WIDTH-1:0] expect_res[MAX_WORDS];
  logic [BND_WIDTH-1:0] expect_bnd[MAX_RECORDS];
  logic [REG_WIDTH-1:0] expect_regs[MAX_REGISTERS];
  logic [BND_WIDTH-1:0] west_bnd[MAX_RECORDS];
  logic [WEST_RES_WIDTH-1:0] west_res[MAX_WORDS];

  function automatic void report(input string text);
    errors++;
    $display("ERROR case %s: %s", directory, text);
  endfunction

  function automatic bit present(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void require(input string name);
    if (!present(name)) begin
      report({"missing ", name});
    end
  endfunction

  function automatic void load(input string path);
    directory = path;

    // frames and their sizes
    for (int i = 0; i < MAX_FRAMES + 4; i++) begin
      meta[i] = {1'b1, 32'd0};
    end
    require({path, "/meta.hex"});
    $readmemh({path, "/meta.hex"}, meta);
    strips = int'(meta[0][31:0]);
    frames = int'(meta[1][31:0]);
    if (meta[0][32] || meta[1][32] || strips < 1 || strips > MAX_STRIPS || frames < 1 || frames > MAX_FRAMES) begin
      report("meta.hex holds no valid strip and frame count");
      strips = 0;
      frames = 0;
      return;
    end
    pixels = 0;
    for (int f = 0; f < frames; f++) begin
      frame_rows[f] = int'(meta[2 + f][31:0]);
      frame_start[f] = pixels;
      pixels += 262 * frame_rows[f];
    end
    setup_count = int'(meta[2 + frames][31:0]);
    if (meta[2 + frames][32] || pixels > MAX_PIXELS || setup_count > MAX_SETUP) begin
      report("meta.hex sizes out of range");
      return;
    end

    // a strip may stop before the last frame of the case
    for (int s = 0; s < MAX_STRIPS; s++) begin
      frame_counts[s] = {1'b1, 32'd0};
      strip_frames[s] = frames;
    end
    if (present({path, "/frames.hex"})) begin
      $readmemh({path, "/frames.hex"}, frame_counts);
      for (int s = 0; s < strips; s++) begin
        if (frame_counts[s][32] || int'(frame_counts[s][31:0]) > frames) begin
          report("frames.hex holds no valid frame count for every strip");
        end else begin
          strip_frames[s] = int'(frame_counts[s][31:0]);
        end
      end
    end

    // register writes
    if (setup_count > 0) begin
      require({path, "/setup.hex"});
      for (int i = 0; i < MAX_SETUP; i++) begin
        setup[i] = {1'b1, 60'd0};
      end
      $readmemh({path, "/setup.hex"}, setup);
      for (int i = 0; i < setup_count; i++) begin
        if (setup[i][60]) begin
          report($sformatf("setup.hex holds fewer than %0d writes", setup_count));
          break;
        end
      end
    end

    // pixels of every strip
    for (int s = 0; s < strips; s++) begin
      string name;
      name = $sformatf("%s/depth_%0d.hex", path, s);
      require(name);
      for (int i = 0; i < pixels; i++) begin
        depth[s * MAX_PIXELS + i] = {1'b1, 16'd0};
      end
      $readmemh(name, depth, s * MAX_PIXELS, s * MAX_PIXELS + pixels - 1);
      if (depth[s * MAX_PIXELS + pixels - 1][16]) begin
        report($sformatf("%s holds fewer than %0d pixels", name, pixels));
      end
    end

    // expected ports
    for (int i = 0; i < MAX_WORDS; i++) begin
      expect_res[i] = {1'b1, 40'd0};
      west_res[i] = {1'b1, 32'd0};
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      expect_bnd[i] = {1'b1, 24'd0};
      west_bnd[i] = {1'b1, 24'd0};
    end
    for (int i = 0; i < MAX_REGISTERS; i++) begin
      expect_regs[i] = {1'b1, 48'd0};
    end
    require({path, "/expect_res.hex"});
    require({path, "/expect_bnd.hex"});
    require({path, "/expect_regs.hex"});
    $readmemh({path, "/expect_res.hex"}, expect_res);
    $readmemh({path, "/expect_bnd.hex"}, expect_bnd);
    $readmemh({path, "/expect_regs.hex"}, expect_regs);
    if (present({path, "/west_bnd.hex"})) begin
      $readmemh({path, "/west_bnd.hex"}, west_bnd);
    end
    if (present({path, "/west_res.hex"})) begin
      $readmemh({path, "/west_res.hex"}, west_res);
    end

    res_count = 0;
    while (res_count < MAX_WORDS && !expect_res[res_count][40]) begin
      res_count++;
    end
    bnd_count = 0;
    while (bnd_count < MAX_RECORDS && !expect_bnd[bnd_count][24]) begin
      bnd_count++;
    end
    register_count = 0;
    while (register_count < MAX_REGISTERS && !expect_regs[register_count][48]) begin
      register_count++;
    end
    west_bnd_count = 0;
    while (west_bnd_count < MAX_RECORDS && !west_bnd[west_bnd_count][24]) begin
      west_bnd_count++;
    end
    west_res_count = 0;
    while (west_res_count < MAX_WORDS && !west_res[west_res_count][32]) begin
      west_res_count++;
    end
    $display("case %s: %0d strips, %0d frames, %0d pixels a strip, %0d writes", path, strips, frames, pixels,
             setup_count);
    $display("expected: %0d words, %0d records, %0d registers; west: %0d records, %0d words", res_count, bnd_count,
             register_count, west_bnd_count, west_res_count);
  endfunction

  function automatic logic [15:0] pixel(input int strip, input int i);
    return depth[strip * MAX_PIXELS + i][15:0];
  endfunction

  // fields of one register write
  function automatic int setup_strip(input int i);
    return int'(setup[i][59:56]);
  endfunction

  function automatic int setup_frame(input int i);
    return int'(setup[i][55:44]);
  endfunction

  function automatic logic [11:0] setup_address(input int i);
    return setup[i][43:32];
  endfunction

  function automatic logic [31:0] setup_data(input int i);
    return setup[i][31:0];
  endfunction

endmodule
